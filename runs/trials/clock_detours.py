"""Trial analysis: reads the folder that clock_detours.tcl wrote and prints the clock nets that the
global route stretched most against their span, and how far clock arrivals moved from the tree
stage's placement estimate to the global route's."""
import math
import statistics
import sys

folder = sys.argv[1]
nets = {}
for line in open(folder + '/nets.txt'):
    # name, driver (none for a net driven by a port), pin count, span
    fields = line.split()
    if len(fields) not in (3, 4):
        raise SystemExit('unparsed line in nets.txt: ' + line.rstrip())
    nets[fields[0]] = (int(fields[-2]), float(fields[-1]))

# Guide length of each clock net: the long side of every guide box above the pin layers, less one
# global-route cell, so that a box of one cell counts nothing.
length = {}
current = None
for line in open(folder + '/guides.txt'):
    fields = line.split()
    if fields in (['('], [')']):
        if fields == [')']:
            current = None
        continue
    if len(fields) == 1:
        current = fields[0]
        length[current] = 0.0
        continue
    if len(fields) != 5:
        raise SystemExit('unparsed line in guides.txt: ' + line.rstrip())
    if current in nets:
        x0, y0, x1, y1 = map(int, fields[:4])
        if fields[4] in ('M1', 'M2', 'M3') and x1 - x0 <= 570 and y1 - y0 <= 570:
            continue
        length[current] += max(x1 - x0, y1 - y0) / 1000.0 - 0.57
# A net with a single pin (a clock buffer left with no load) has nothing to route; any other net
# without a guide stops the analysis.
single = [name for name, (pins, span) in nets.items() if pins < 2]
if single:
    print('clock nets with a single pin: %d (%s)' % (len(single), ', '.join(sorted(single))))
missing = [name for name, (pins, span) in nets.items() if pins >= 2 and name not in length]
if missing:
    raise SystemExit('%d clock nets have no guide, first %s' % (len(missing), missing[0]))
ratios = sorted(((length[n] / span, length[n], span, n) for n, (pins, span) in nets.items() if span > 5),
                reverse=True)
print('clock nets spanning over 5 um: %d, median guide length %.2f times the span, over 2 times: %d, '
      'over 3 times: %d' % (len(ratios), statistics.median(r[0] for r in ratios),
                            sum(r[0] > 2 for r in ratios), sum(r[0] > 3 for r in ratios)))
for ratio in ratios[:6]:
    print('  %.1f times: %.0f um for a span of %.0f um, %s' % ratio)


def arrivals(name):
    found = {}
    for line in open(folder + '/' + name):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit('unparsed line in %s: %s' % (name, line.rstrip()))
        found[fields[0]] = (float(fields[4]), float(fields[5]))
    return found


placement = arrivals('placement.txt')
routed = arrivals('global_route.txt')
for index, corner in ((0, 'SS'), (1, 'FF')):
    moves = [routed[p][index] - placement[p][index] for p in placement
             if p in routed and not math.isnan(placement[p][index]) and not math.isnan(routed[p][index])]
    if not moves:
        raise SystemExit('no clock pin with an arrival at ' + corner)
    print('%s: clock pin arrivals moved %+.1f ps on average from placement to global route, at most %+.1f '
          '(%d pins)' % (corner, statistics.mean(moves), max(moves), len(moves)))
