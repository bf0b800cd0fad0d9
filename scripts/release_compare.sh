#!/usr/bin/env bash
# Compare a level's build with the hashes of its release: FOLDER HASH_FILE
set -uo pipefail
folder="$1"
hashes="$2"
[ -f "$hashes" ] || { echo "FAIL release compare: $hashes is missing"; exit 1; }
differ=0
while read -r expected name; do
  case "$expected" in ''|'#'*) continue ;; esac
  file="$folder/$name"
  if [ ! -f "$file" ]; then
    echo "FAIL $name: $file is missing"
    differ=1
    continue
  fi
  if [ "${name##*.}" = gds ]; then
    actual=$(python3 "$(dirname "$0")/gds_digest.py" "$file" | cut -d' ' -f1)
  else
    actual=$(sha256sum "$file" | cut -d' ' -f1)
  fi
  if [ "$actual" = "$expected" ]; then
    echo "SAME $name $actual"
  else
    echo "DIFFERS $name $actual, release $expected"
    differ=1
  fi
done < "$hashes"
if [ $differ -eq 0 ]; then echo "PASS release compare: $folder equals $hashes"; else echo "FAIL release compare: $folder differs from $hashes"; fi
exit $differ
