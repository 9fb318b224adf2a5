#!/usr/bin/env python3
"""Small top layouts for the pin order check."""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent

PHY_ORDER = ([f"rx_data[{bit}]" for bit in range(32)] + ["rx_fclk"]
             + [f"rx_data[{bit}]" for bit in range(32, 64)]
             + [f"tx_data[{bit}]" for bit in range(32)] + ["tx_clk", "tx_fclk"]
             + [f"tx_data[{bit}]" for bit in range(32, 64)])

# Three lanes at the routed top's pitch, on the M5 tracks (offset 12, step 48 dbu)
LANES = 3
LANE_X = 116640
PITCH = 57888
FIRST_PIN = 1980
PIN_STEP = 336

CASES = {
    "clean": ("three lanes in the PHY order at one pitch, on the tracks, which the check must accept",
              "accept", {}),
    "off_track": ("lane 1 rx_data[5] moved 12 nm east, between two M5 tracks",
                  r"lane1_rx_data\[5\] .* off the M5 tracks", {("pin", 1, "rx_data[5]"): 12}),
    "swapped_clocks": ("lane 2 tx_clk and tx_fclk swapped",
                       r"lane 2: tx_fclk is pin 97 from the west",
                       {("pin", 2, "tx_clk"): PIN_STEP, ("pin", 2, "tx_fclk"): -PIN_STEP}),
    "unequal_pitch": ("lane 2 and its pins moved one M5 track east, so the second pitch is 48 nm longer",
                      r"lane 2: rx_data\[0\] is 57\.936 um east of lane 1's",
                      {("lane", 2): 48}),
}


def write_def(path, moves):
    lines = ["# Written by make_cases.py beside this file", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;',
             "DESIGN lnk_top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 688608 229500 ) ;",
             "TRACKS X 12 DO 14346 STEP 48 LAYER M5 ;", "TRACKS Y 12 DO 4781 STEP 48 LAYER M5 ;",
             f"COMPONENTS {LANES} ;"]
    for k in range(LANES):
        x = LANE_X + k * PITCH + moves.get(("lane", k), 0)
        lines.append(f"    - u_lane{k} lnk_lane + FIXED ( {x} 4320 ) N ;")
    lines += ["END COMPONENTS", f"PINS {LANES * len(PHY_ORDER)} ;"]
    for k in range(LANES):
        for index, name in enumerate(PHY_ORDER):
            x = (LANE_X + k * PITCH + moves.get(("lane", k), 0) + FIRST_PIN + index * PIN_STEP
                 + moves.get(("pin", k, name), 0))
            direction = "OUTPUT" if name.startswith(("tx_data", "tx_fclk")) else "INPUT"
            lines.append(f"    - lane{k}_{name} + NET lane{k}_{name} + DIRECTION {direction} + USE SIGNAL "
                         f"+ PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( {x} 100 ) N ;")
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    for name, (description, expect, moves) in CASES.items():
        folder = HERE / name
        folder.mkdir(exist_ok=True)
        (folder / "case.txt").write_text(f"{description}\nexpect: {expect}\n")
        write_def(folder / "top.def", moves)
        print(f"make_cases: {name}")


if __name__ == "__main__":
    main()
