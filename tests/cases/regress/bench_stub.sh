#!/usr/bin/env bash
# Stands in for the bench binary: prints the planted output of its run from cases.tsv and ends as the row says.
here=$(dirname "$0")
name=$(printf '%s\n' "$@" | grep -v '^+period_ns=' | tr -d '+' | paste -sd ',')
row=$(awk -F '\t' -v name="$name" '$1 == name' "$here/cases.tsv")
if [ -z "$row" ]; then
  echo "bench_stub: no planted run $name"
  exit 1
fi
cat "$here/$(echo "$row" | cut -f2)"

case $(echo "$row" | cut -f3) in
  exit)   exit 0 ;;
  status) exit 3 ;;
  hang)   sleep 60 ;;
  segv)   kill -SEGV $$ ;;
esac
