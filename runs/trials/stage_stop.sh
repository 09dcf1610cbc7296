#!/bin/bash
# Stops the final stage once its script has written the database (and before its extraction and
# reports), as the end of a working session does, then resumes the build and tells whether the final
# stage runs again. Usage: stage_stop.sh CHECKOUT FIX_ODB, where CHECKOUT is a scratch clone whose
# build folder may be emptied and FIX_ODB a timing ECO stage database to start from.
set -u
checkout=$(realpath "$1")
F=$checkout/build/flow
mkdir -p "$F"
cp "$2" "$F/fix.odb"
rm -f "$F"/final.* "$F"/final.hash*
cd "$checkout"
setsid make "$F/final.odb" -o "$F/fix.odb" FLOW_THREADS=2 > "$F/../stage_stop_first.log" 2>&1 &
pid=$!
while [ ! -s "$F/final.v" ]; do
  kill -0 $pid 2>/dev/null || { echo "the final stage ended before its netlist was written"; exit 2; }
  sleep 2
done
sleep 3
kill -9 -- -$pid
sleep 2
setsid make "$F/final.odb" -o "$F/fix.odb" FLOW_THREADS=2 > "$F/../stage_stop_resumed.log" 2>&1 &
pid=$!
sleep 15
kill -9 -- -$pid 2>/dev/null
if grep -q "flow: final" "$F/../stage_stop_resumed.log"; then
  echo "resumed build: the final stage runs again"
else
  echo "resumed build: the final stage is taken as done"
  exit 1
fi
