#!/usr/bin/env bash
set -u

handoff=${1:?usage: check_handoff.sh HANDOFF_DIR}

levels="ampdu_link ampdu_top"

# VIEWS OF EACH LEVEL
# LEVEL stands for the level's name.
level_views="
  LEVEL.gds
  LEVEL.lef
  LEVEL_slow.lib
  LEVEL_typical.lib
  LEVEL_fast.lib
  LEVEL.v
  LEVEL.spef
  LEVEL.sdc
  LEVEL_shift.sdc
  LEVEL.odb
  LEVEL.def
"

# FILES TO CHECK
files="commit.txt"
for level in $levels; do
  for view in $level_views; do
    files="$files $level/${view//LEVEL/$level}"
  done
done

# CHECK
faults=0
count=0
for file in $files; do
  count=$((count + 1))
  if [ ! -e "$handoff/$file" ]; then
    echo "check_handoff: missing $file" >&2
    faults=$((faults + 1))
  elif [ ! -s "$handoff/$file" ]; then
    echo "check_handoff: empty $file" >&2
    faults=$((faults + 1))
  fi
done

if [ "$faults" -ne 0 ]; then
  echo "check_handoff: FAIL, $faults of $count files missing or empty in $handoff" >&2
  exit 1
fi
echo "check_handoff: PASS, all $count files present and not empty in $handoff"
