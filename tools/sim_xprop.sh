#!/bin/sh
set -u

if [ $# -lt 6 ]; then
  echo "usage: $0 TOP SEED TIMEOUT_S LOG SOURCES LIBRARIES [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
seed=$2
timeout_s=$3
log=$4
sources=$5
libraries=$6
shift 6

command -v poppy > /dev/null || { echo "poppy is not on PATH" >&2; exit 2; }
for list in "$sources" "$libraries"; do
  [ -f "$list" ] || { echo "no file list $list" >&2; exit 2; }
  while read -r file; do
    [ -z "$file" ] && continue
    [ -f "$file" ] || { echo "$list names $file, which does not exist" >&2; exit 2; }
  done < "$list"
done

# SOURCES and LIBRARIES list one file a line. Library modules never become tops.
options=$(dirname "$log")/$(basename "$log" .log).args
{
  sed -e '/^[[:space:]]*$/d' "$sources"
  sed -e '/^[[:space:]]*$/d' -e 's/^/-v /' "$libraries"
} > "$options"

# Four states from X, with no specify blocks, and the SRAM models in their functional form.
threads=${THREADS:-4}
timeout --kill-after=10 "$timeout_s" \
  poppy sim -f "$options" --top "$top" --seed "$seed" --timescale 1ns/1ps \
    -nospecify +define+FUNCTIONAL --threads "$threads" --build-threads "$threads" "$@" \
  > "$log" 2>&1
status=$?

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "simulation of $top timed out after $timeout_s s" | tee -a "$log" >&2
fi
exit $status
