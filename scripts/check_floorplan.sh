#!/bin/sh
set -u
level=${1:-}
def=${2:-build/$level/place.def}
if [ -z "$level" ]; then
  echo "FAIL check_floorplan: no level given (usage: check_floorplan.sh pcs_tile|quenda_pcs [DEF])"
  exit 1
fi
log=$(mktemp)
CHECK_LEVEL=$level CHECK_DEF=$def timeout "${CHECK_TIMEOUT:-600}" \
  "${OPENROAD:-openroad}" -no_init -no_splash -exit "$(dirname "$0")/check_floorplan.tcl" > "$log" 2>&1
status=$?
grep -v -E '^\[(INFO|WARNING) ODB-' "$log"
last=$(tail -n 1 "$log")
rm -f "$log"
case "$last" in
  "PASS check_floorplan $level")
    [ "$status" -eq 0 ] && exit 0 ;;
esac
[ "$status" -eq 124 ] && echo "FAIL check_floorplan: timed out"
case "$last" in
  FAIL*) ;;
  *) echo "FAIL check_floorplan: no verdict, or the tool ended with status $status" ;;
esac
exit 1
