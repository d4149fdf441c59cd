#!/usr/bin/env bash
# Runs the bench once for every line of plusargs on standard input, a few at a time, and judges each run as the bench
# list is judged. Usage: regress.sh BENCH OUT_DIR JOBS TIMEOUT_S PERIOD_NS COMMIT < RUN_LIST
set -u -o pipefail

bench=$1
out=$2
jobs=$3
limit=$4
period=$5
commit=$6

# ONE RUN
# Writes the run's row to rows/NAME.tsv: name, verdict, seconds, first error line.
run_one() {
  local args=$1 name log row start code took verdict first
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log=$out/logs/$name.log
  row=$out/rows/$name.tsv
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout -k 5 "$limit" "$bench" $args +period_ns="$period" > "$log" 2>&1
  code=$?
  took=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

  # The bench's own verdict is its last line before the simulator's closing lines, which start with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  first=$(grep -m1 -E '^ERROR|%Error|%Fatal|Assertion|BENCH FAIL' "$log" | cut -c1-300)
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    verdict=timeout
    first="no verdict after ${limit} s${first:+; $first}"
  elif [ "$code" -gt 128 ]; then
    verdict=crash
    first="killed by SIG$(kill -l $((code - 128)) 2>/dev/null || echo $((code - 128)))${first:+; $first}"
  elif grep -q 'BENCH FAIL' "$log"; then
    verdict=fail
  elif [ "$last" != "BENCH PASS" ]; then
    verdict=noverdict
    first="${first:-last line is not BENCH PASS: ${last:-no output}}"
  elif [ "$code" -ne 0 ]; then
    verdict=crash
    first="BENCH PASS but exit status $code"
  else
    verdict=pass
    first=""
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$verdict" "$took" "$(echo "$first" | tr '\t' ' ')" > "$row"
}
export -f run_one
export out bench limit period

# SWEEP
if [ ! -x "$bench" ]; then
  echo "regress: bench binary $bench is missing"
  exit 2
fi
mkdir -p "$out"
rm -rf "$out/logs" "$out/rows"
mkdir -p "$out/logs" "$out/rows"
grep -v '^[[:space:]]*$' > "$out/runs.txt"
if [ ! -s "$out/runs.txt" ]; then
  echo "regress: the run list is empty"
  exit 2
fi
start=$(date +%s)
xargs -d '\n' -P "$jobs" -I {} bash -c 'run_one "$1"' _ {} < "$out/runs.txt"
wall=$(( $(date +%s) - start ))

# RESULTS
# A run whose row is missing counts as a run without a verdict.
results=$out/results.tsv
printf 'run\tverdict\tseconds\tfirst_error\n' > "$results"
while IFS= read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  if [ -s "$out/rows/$name.tsv" ]; then
    cat "$out/rows/$name.tsv"
  else
    printf '%s\tnoverdict\t0\tthe run left no result\n' "$name"
  fi
done < "$out/runs.txt" >> "$results"

# SUMMARY
# Runs are grouped by their plusargs without the seed.
summary=$out/summary.txt
awk -F '\t' -v commit="$commit" -v wall="$wall" -v jobs="$jobs" -v limit="$limit" '
  NR == 1 { next }
  {
    group = $1
    sub(/,seed=[0-9]+/, "", group)
    seed = $1
    if (match(seed, /seed=[0-9]+/)) seed = substr(seed, RSTART + 5, RLENGTH - 5); else seed = "-"
    if (!(group in runs)) order[++groups] = group
    runs[group]++
    total++
    cpu += $3
    if ($2 == "pass") { passed[group]++; pass_total++ }
    else {
      kinds[$2]++
      misses[group] = misses[group] sprintf("  seed %-4s %-9s %s\n", seed, $2, $4)
    }
  }
  END {
    printf "commit %s\n", commit
    printf "runs %d, passed %d, failed %d\n", total, pass_total, total - pass_total
    if (total > pass_total) {
      line = "failures by kind:"
      for (kind in kinds) line = line sprintf(" %s %d", kind, kinds[kind])
      print line
    }
    printf "%d s wall with %d runs side by side, %.0f s of runs, time-out %d s\n\n", wall, jobs, cpu, limit
    for (i = 1; i <= groups; i++) {
      group = order[i]
      printf "%s: %d runs, %d passed\n", group, runs[group], passed[group]
      printf "%s", misses[group]
    }
  }' "$results" > "$summary"
cat "$summary"

awk -F '\t' 'NR > 1 && $2 != "pass" { bad = 1 } END { exit bad }' "$results"
