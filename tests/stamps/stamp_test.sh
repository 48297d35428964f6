#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stamp_test.sh
# A moved build folder redoes nothing; a changed input redoes its stage on
# ----------------------------------------------------------------------
# usage: tests/stamps/stamp_test.sh WORK
#
# Clones the checkout's HEAD into WORK/src and runs, from there:
#   1. make place_global (without its timing-driven mode) into WORK/a;
#   2. moves WORK/a to WORK/b and runs the same target with BUILD=WORK/b,
#      which must redo no stage: technology set-up, synthesis, floorplan,
#      grid, scan swap and global placement all stand;
#   3. adds a comment line to flow/pdn.tcl and runs it again, which must
#      redo the grid and every later stage (scan swap, global placement)
#      and nothing before (set-up, synthesis, floorplan).
# Each step's make output is kept in WORK/step*.log. Exits 1 on the first
# step that does otherwise. About ten minutes on four threads.

set -u
work=${1:?usage: stamp_test.sh WORK}
root=$(git rev-parse --show-toplevel) || exit 1
rm -rf "$work" && mkdir -p "$work" || exit 1
git clone -q "$root" "$work/src" || exit 1
cd "$work/src" || exit 1

# The stages that a make output ran, one word each
ran() {
    grep -oE '^(pnr: [0-9a-z_]+|synth: |.*flow/cells\.py|.*flow/tech\.py)' "$1" \
        | sed -E 's/^pnr: //; s/^synth: .*/synth/; s/.*flow\/cells\.py.*/cells/; s/.*flow\/tech\.py.*/tech/' \
        | tr '\n' ' ' | sed 's/ $//'
}

step() {
    local name=$1 build=$2 want=$3
    make place_global PLACE_TIMING_DRIVEN=0 BUILD="$build" > "$work/$name.log" 2>&1 \
        || { echo "stamp_test: $name: make failed, log $work/$name.log"; tail -5 "$work/$name.log"; exit 1; }
    local got
    got=$(ran "$work/$name.log")
    if [ "$got" != "$want" ]; then
        echo "stamp_test: $name ran '$got', expected '$want'"
        exit 1
    fi
    echo "stamp_test: $name ran '${got:-no stage}' as expected"
}

step step1_fresh "$work/a" "cells tech synth 1_floorplan 2_pdn 3_scan_swap 4_1_place_global"
mv "$work/a" "$work/b" || exit 1
step step2_moved "$work/b" ""
printf '\n# stamp_test: a changed input\n' >> flow/pdn.tcl
step step3_changed "$work/b" "2_pdn 3_scan_swap 4_1_place_global"
echo "stamp_test: a moved build folder redid nothing; a changed flow/pdn.tcl redid the grid and every later stage"
