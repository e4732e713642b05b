#!/bin/sh
# Channel check against east banks moved 1.728 um further east

cd "$(dirname "$0")/../.." || exit 1
case=check_channel_width_wider
. scripts/checks/expect.sh
top=${CHECK_TOP_DEF:-build/signoff/rlc_top/layout/final.def}
need "$top"

expect PASS channel_width "10.368 um" CHECK_TOP_DEF="$top"
python3 scripts/checks/def_edit.py "$top" "$verdicts/wider.def" --shift-component u_bank_2 1728 \
    --shift-component u_bank_3 1728 || exit 1
expect FAIL channel_width "u_bank_0 to u_bank_2 12.096 um" CHECK_TOP_DEF="$verdicts/wider.def"
echo "PASS: $case"
