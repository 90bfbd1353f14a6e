#!/bin/bash
# A dry run (make -n) must run nothing. The targets are dry-run with the sign-off command replaced by a
# marker command; the check fails if make exits with an error, if the output never reaches the sign-off
# command's line, if the marker was made, or if any file under the build folder is new or changed.
# usage: dry_run.sh MAKEFILE BUILD WORK TARGET...   (WORK is emptied and excluded from the comparison)
set -u
if [ $# -lt 4 ]; then
  echo "usage: dry_run.sh MAKEFILE BUILD WORK TARGET..." >&2
  exit 2
fi
makefile=$1 build=$2 work=$3
shift 3
rm -rf "$work" && mkdir -p "$work" && touch "$work/start" || exit 2
marker=$(realpath "$work")/ran
fails=0
make --no-print-directory -n -f "$makefile" "$@" BUILD="$build" SIGNOFF_COMMAND="touch $marker; true" \
  > "$work/dry.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL make -n exited with $status"; tail -5 "$work/dry.log"; fails=1
fi
if ! grep -q "touch $marker; true run signoff/" "$work/dry.log"; then
  echo "FAIL the dry run printed no line of the sign-off command"; fails=1
fi
if [ -e "$marker" ]; then
  echo "FAIL the dry run started the sign-off command"; fails=1
fi
changed=$(find -L "$build" -newer "$work/start" ! -path "$(realpath -m "$work")*" ! -path "$work*" -print 2>&1)
if [ -n "$changed" ]; then
  echo "FAIL the dry run made or changed $(echo "$changed" | wc -l) files under $build, such as:"
  echo "$changed" | head -5
  fails=1
fi
lines=$(wc -l < "$work/dry.log")
if [ $fails -eq 0 ]; then
  echo "dry_run: PASS: make -n $* printed $lines lines and ran nothing under $build"
else
  echo "dry_run: FAIL"
  exit 1
fi
