# Shared by the landing checks and the whole sign-off: one line per step. A step that cannot
# run counts as failed. A step of the project's own that fails while its key stands in
# signoff/pending is reported as open, and so is a sign-off run that exits 3 for the verdict
# SIGNOFF OPEN, in which the command itself found every failure on the pending list. A step
# that judges several figures on keys of their own (the route check, layer RC) passes while
# each miss is listed, and is reported as open with the keys that its log names.
STEP_LOGS=${STEP_LOGS:-build/ci}
mkdir -p "$STEP_LOGS"
passed=0
failed=0
failures=()
open=()

pending_listed() {
  [ -n "$1" ] && [ -f signoff/pending ] && grep -q -E "^$1([[:space:]]|$)" signoff/pending
}

# step NAME PENDING_KEY COMMAND...
step() {
  local name="$1"
  local key="$2"
  shift 2
  local log="${STEP_LOGS}/${name}.log"
  local start=$SECONDS
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  local listed
  listed=$(grep -o -E 'listed as [A-Za-z0-9_]+ in signoff/pending' "$log" | cut -d' ' -f3 | sort -u | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ -n "$listed" ]; then
    passed=$((passed + 1))
    open+=("$name")
    echo "OPEN  ${name}  ($((SECONDS - start)) s), its misses listed in signoff/pending as ${listed% }"
  elif [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  ${name}  ($((SECONDS - start)) s)"
  elif [ "$status" -eq 3 ] && grep -q '^SIGNOFF OPEN' "$log"; then
    passed=$((passed + 1))
    open+=("$name")
    echo "OPEN  ${name}  ($((SECONDS - start)) s), $(grep '^SIGNOFF OPEN' "$log" | tail -n 1)"
  elif pending_listed "$key"; then
    passed=$((passed + 1))
    open+=("$name")
    echo "OPEN  ${name}  ($((SECONDS - start)) s), listed as ${key} in signoff/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# The steps of another script run in the background, from its output, whose last line is the count
take_counts() {
  local out="$1"
  local name="$2"
  cat "$out"
  local counts
  counts=$(tail -n 1 "$out")
  if [[ "$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    local taken
    read -r -a taken <<<"$(sed -n 's/^failed: //p' "$out")"
    failures+=("${taken[@]}")
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  (no count on the last line of ${out})"
  fi
}

# The closing lines: what is open, what failed, and the count
close_steps() {
  echo
  if [ "${#open[@]}" -gt 0 ]; then
    echo "open, listed in signoff/pending: ${open[*]}"
  fi
  if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
