#!/usr/bin/env python3
"""Small layouts for the ECO figure cases"""

import argparse
import os

# Cell widths in nm, with the LEF class of each
CELLS = {
    "INVx1_ASAP7_75t_R": (162, "CORE"),
    "INVx2_ASAP7_75t_R": (216, "CORE"),
    "NAND2xp5_ASAP7_75t_R": (216, "CORE"),
    "BUFx2_ASAP7_75t_R": (270, "CORE"),
    "BUFx4_ASAP7_75t_R": (324, "CORE"),
    "DFFHQNx1_ASAP7_75t_SL": (1080, "CORE"),
    "DFFHQNx1_ASAP7_75t_L": (1080, "CORE"),
    "FILLERxp5_ASAP7_75t_R": (54, "CORE SPACER"),
    "DECAPx1_ASAP7_75t_R": (162, "CORE SPACER"),
    "TAPCELL_ASAP7_75t_R": (108, "CORE WELLTAP"),
}
BANNED = {"INVx1_ASAP7_75t_R": "INVx2_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_SL": "DFFHQNx1_ASAP7_75t_L"}
ROW = 270
PITCH = 1620


def start_cells():
    """99 logic instances beside the macro, a tap at each row's start and fill after every fifth instance."""
    logic = ["INVx1_ASAP7_75t_R"] * 10 + ["DFFHQNx1_ASAP7_75t_SL"] * 10 + ["NAND2xp5_ASAP7_75t_R"] * 40 + ["BUFx2_ASAP7_75t_R"] * 39
    cells = []
    for row in range(10):
        cells.append((f"TAP_{row}", "TAPCELL_ASAP7_75t_R", 0, row * ROW, "N" if row % 2 == 0 else "FS"))
    for index, master in enumerate(logic):
        row, column = divmod(index, 10)
        x, y, orient = 1080 + column * PITCH, row * ROW, "N" if row % 2 == 0 else "FS"
        cells.append((f"u_logic_{index}", master, x, y, orient))
        if index % 5 == 4:
            cells.append((f"FILLER_{index}", "FILLERxp5_ASAP7_75t_R", x + 1080, y, orient))
    return cells


def write_def(path, cells, die, pins, macro):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    lines.append(f"COMPONENTS {len(cells) + 1} ;")
    for name, master, x, y, orient in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append(f"    - u_ram.u_macro fakeram_256x128 + FIXED ( {macro[0]} {macro[1]} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins) + 1} ;")
    for name, x in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append("        + PORT")
        lines.append("        + LAYER M5 ( -12 0 ) ( 12 48 )")
        lines.append(f"        + PLACED ( {x} 0 ) N ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER")
    lines.append("      + PORT")
    lines.append(f"        + LAYER M6 ( -{die[0] // 2} -16 ) ( {die[0] // 2} 16 )")
    lines.append(f"        + FIXED ( {die[0] // 2} 1360 ) N ;")
    lines.append("END PINS")
    lines.append("NETS 0 ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for name, (width, kind) in CELLS.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width / 1000:.3f} BY 0.270 ;", f"END {name}"]
    lines += ["MACRO fakeram_256x128", "  CLASS BLOCK ;", "  SIZE 40.000 BY 30.000 ;", "END fakeram_256x128", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a small start layout and an ECO result of it.")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--leave-banned", type=int, default=0, help="banned instances left unswapped")
    parser.add_argument("--resize", type=int, default=0, help="buffers resized to BUFx4")
    parser.add_argument("--move-swapped", type=int, default=0, help="swapped instances also moved one site")
    parser.add_argument("--remove", type=int, default=0, help="NAND2 instances removed")
    parser.add_argument("--add", type=int, default=0, help="buffers added in the top row")
    parser.add_argument("--refill", action="store_true", help="replace every filler by a decap of another name")
    parser.add_argument("--move-macro", type=int, default=0, help="macro shift in nm")
    parser.add_argument("--move-pin", type=int, default=0, help="shift of pin req_valid in nm")
    parser.add_argument("--die-width", type=int, default=60000)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Start layout and its lists
    write_lef(os.path.join(args.out, "cells.lef"))
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        handle.write("# Banned cells of the ECO fixture\n" + "".join(f"{name}\n" for name in BANNED))
    with open(os.path.join(args.out, "replacements.txt"), "w") as handle:
        handle.write("# Replacements of the ECO fixture\n" + "".join(f"{name} {other}\n" for name, other in BANNED.items()))
    pins = [("req_valid", 20016), ("req_ready", 20112), ("clk", 30000)]
    cells = start_cells()
    write_def(os.path.join(args.out, "start.def"), cells, (60000, 2700), pins, (12000, 3000))

    # ECO result: swaps, then the changes asked for
    final = []
    left, moved, resized, removed = args.leave_banned, args.move_swapped, args.resize, args.remove
    for name, master, x, y, orient in cells:
        if master in BANNED:
            if left:
                left -= 1
            else:
                master = BANNED[master]
                if moved:
                    moved -= 1
                    x += 54
        elif master == "BUFx2_ASAP7_75t_R" and resized:
            resized -= 1
            master = "BUFx4_ASAP7_75t_R"
        elif master == "NAND2xp5_ASAP7_75t_R" and removed:
            removed -= 1
            continue
        elif master == "FILLERxp5_ASAP7_75t_R" and args.refill:
            name, master = name.replace("FILLER", "DECAP"), "DECAPx1_ASAP7_75t_R"
        final.append((name, master, x, y, orient))
    for index in range(args.add):
        final.append((f"u_eco_{index}", "BUFx2_ASAP7_75t_R", 1080 + index * PITCH, 2430, "FS"))
    pins = [(name, x + args.move_pin if name == "req_valid" else x) for name, x in pins]
    write_def(os.path.join(args.out, "final.def"), final, (args.die_width, 2700), pins, (12000 + args.move_macro, 3000))
    print(f"eco fixture: {len(cells) + 1} start components written to {args.out}")


if __name__ == "__main__":
    main()
