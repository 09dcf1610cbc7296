#!/bin/sh
set -e
count=$1
out=$2
: > "$out"
i=0
while [ "$i" -lt "$count" ]; do
  key=$(openssl rand -hex 16)
  plain=$(openssl rand -hex 16)
  cipher=$(printf '%s' "$plain" | xxd -r -p | openssl enc -sm4-ecb -K "$key" -nopad | xxd -p)
  if [ "${#cipher}" -ne 32 ]; then
    echo "sm4_vectors: openssl gave no ciphertext" >&2
    exit 1
  fi
  printf '%s%s%s\n' "$key" "$plain" "$cipher" >> "$out"
  i=$((i + 1))
done
