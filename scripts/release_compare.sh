#!/usr/bin/env bash
# Compare a level's build with the hashes of its release: FOLDER HASH_FILE [NAME...], where the
# names, when given, pick the rows to compare and each must have a row
set -uo pipefail
folder="$1"
hashes="$2"
shift 2
names=("$@")
[ -f "$hashes" ] || { echo "FAIL release compare: $hashes is missing"; exit 1; }
differ=0
for name in "${names[@]}"; do
  awk -v name="$name" '$2 == name && $1 ~ /^[0-9a-f]+$/ { found = 1 } END { exit !found }' "$hashes" \
    || { echo "FAIL $name: no row in $hashes"; differ=1; }
done
while read -r expected name; do
  case "$expected" in ''|'#'*) continue ;; esac
  if [ "${#names[@]}" -gt 0 ] && ! printf '%s\n' "${names[@]}" | grep -q -x -F "$name"; then
    continue
  fi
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
