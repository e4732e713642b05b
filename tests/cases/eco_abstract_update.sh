#!/bin/sh
# The top ECO's abstract update (flow/eco/abstract_update.tcl) against a good and three bad abstracts
# Needs PNR_SCRIPT, the layout tool's batch command, from make kit-check-tests.

cd "$(dirname "$0")/../.." || exit 1
case=eco_abstract_update
work=build/checks/tests/$case
rm -rf "$work"
mkdir -p "$work"
[ -n "$PNR_SCRIPT" ] || { echo "FAIL: $case: PNR_SCRIPT is not set"; exit 1; }
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
[ -f "$tech" ] || { echo "FAIL: $case: missing $tech"; exit 1; }

# A macro with two pins and an obstruction: lef FILE SIZE PIN_A_TOP [EXTRA]
lef() {
    cat > "$1" <<END
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE $2 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.5 ;
      LAYER M5 ;
        RECT  1.000 0.500 1.024 $3 ;
    END
  END a
$4
  OBS
      LAYER M4 ;
        RECT  0 3.000 10.000 10.000 ;
  END
END blk

END LIBRARY
END
}
pin_b='  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.000 0 2.024 0.5 ;
    END
  END b'

# Run one update: run PASS|FAIL PATTERN NEW_LEF
run() {
    rm -rf "$work/scratch"
    TECH_LEF=$tech OLD_LEF="$work/blk.lef" NEW_LEF="$3" SCRATCH="$work/scratch" \
        $PNR_SCRIPT tests/cases/eco_abstract_update.tcl > "$work/run.log" 2>&1
    status=$?
    verdict=$(grep -E '^(PASS|FAIL):' "$work/run.log" | tail -1)
    echo "$case: ${verdict:-no verdict} (exit $status)"
    case "$1:$status" in
        PASS:0) ;;
        FAIL:0|PASS:*) echo "FAIL: $case: exit status $status, $1 expected"; exit 1 ;;
    esac
    case "$verdict" in
        "$1: "*) ;;
        *) echo "FAIL: $case: $1 expected"; exit 1 ;;
    esac
    printf '%s\n' "$verdict" | grep -q -- "$2" || { echo "FAIL: $case: verdict did not name '$2'"; exit 1; }
}

lef "$work/blk.lef" 10 2.000 "$pin_b"
# The bank's ECO moved its own wire over pin a: the old and the new shape change
lef "$work/new.lef" 10 1.500 "$pin_b"
run PASS "2 rectangles changed, u0 on blk_update and back on blk" "$work/new.lef"
# A pin is missing
lef "$work/no_pin.lef" 10 1.500 ""
run FAIL "the pins of blk differ" "$work/no_pin.lef"
# Another size
lef "$work/wide.lef" 12 1.500 "$pin_b"
run FAIL "another size" "$work/wide.lef"
# A shape that the update does not read
sed 's/^        RECT  2.000 0 2.024 0.5 ;/        POLYGON 2 0 2.024 0 2.024 0.5 2 0.5 ;/' "$work/new.lef" > "$work/polygon.lef"
run FAIL "POLYGON shapes are not read" "$work/polygon.lef"
echo "PASS: $case"
