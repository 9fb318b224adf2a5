#!/usr/bin/env python3
"""Small layouts with spare clusters for the spare check."""

import argparse
import copy
import json
import pathlib
import re

HERE = pathlib.Path(__file__).resolve().parent
MIX = json.loads((HERE / "mix.json").read_text())["cells"]

# Widths in um and signal inputs and outputs of the kit cells in use, as their LEF gives them
CELLS = {
    "SDFHx1_ASAP7_75t_R": (1.35, ["D", "SE", "SI", "CLK"], ["QN"]),
    "SDFHx4_ASAP7_75t_R": (1.674, ["D", "SE", "SI", "CLK"], ["QN"]),
    "ICGx4DC_ASAP7_75t_R": (2.592, ["ENA", "SE", "CLK"], ["GCLK"]),
    "BUFx24_ASAP7_75t_R": (1.62, ["A"], ["Y"]),
    "INVx1_ASAP7_75t_L": (0.162, ["A"], ["Y"]),
    "INVx1_ASAP7_75t_R": (0.162, ["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "NAND3x1_ASAP7_75t_R": (0.594, ["A", "B", "C"], ["Y"]),
    "NOR3x1_ASAP7_75t_R": (0.594, ["A", "B", "C"], ["Y"]),
    "AND2x2_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "OR2x2_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "AO21x1_ASAP7_75t_R": (0.324, ["A1", "A2", "B"], ["Y"]),
    "AO22x1_ASAP7_75t_R": (0.486, ["A1", "A2", "B1", "B2"], ["Y"]),
    "AOI21x1_ASAP7_75t_R": (0.432, ["A1", "A2", "B"], ["Y"]),
    "OAI21x1_ASAP7_75t_R": (0.432, ["A1", "A2", "B"], ["Y"]),
    "XOR2x2_ASAP7_75t_R": (0.594, ["A", "B"], ["Y"]),
    "BUFx4_ASAP7_75t_R": (0.378, ["A"], ["Y"]),
    "TIELOx1_ASAP7_75t_R": (0.162, [], ["L"]),
}
DESIGN_MASTERS = ["SDFHx4_ASAP7_75t_R", "ICGx4DC_ASAP7_75t_R", "BUFx24_ASAP7_75t_R"]

# A 56 by 28 um level in DEF units, two clusters on one grid row, and a block in the top middle
DIE = (56000, 28080)
ROW = 270
SITE = 54
CLUSTERS = {(0, 0): 14000, (0, 1): 42000}
CLUSTER_ROW = 51
BLOCK = ("u_block", "test_block", 24000, 20250, 8000, 7830)
BAND = "control:6,10,22,18:15"


class Level:
    def __init__(self):
        self.components = []
        self.ports = []
        self.nets = {}
        self.special = {"VDD": [("PIN", "VDD"), ("*", "VDD")], "VSS": [("PIN", "VSS"), ("*", "VSS")]}
        self.chain = []
        self.routed = False

    def component(self, name):
        return next(component for component in self.components if component["name"] == name)

    def remove(self, pattern):
        self.components = [component for component in self.components if not re.match(pattern, component["name"])]
        self.nets = {net: pins for net, pins in self.nets.items() if not re.match(pattern, net)}
        for pins in list(self.nets.values()) + list(self.special.values()):
            pins[:] = [pin for pin in pins if not re.match(pattern, pin[0])]
        self.chain = [name for name in self.chain if not re.match(pattern, name)]

    def move_pin(self, component, pin, net, special=False):
        for pins in list(self.nets.values()) + list(self.special.values()):
            if (component, pin) in pins:
                pins.remove((component, pin))
        (self.special if special else self.nets).setdefault(net, []).append((component, pin))


def build():
    level = Level()

    # Place a tap at the west end of every third row
    for row in range(0, DIE[1] // ROW, 3):
        level.components.append(dict(name=f"TAP_{row}", master="TAPCELL_ASAP7_75t_R", status="FIXED",
                                     x=0, y=row * ROW, orient="N" if row % 2 == 0 else "FS"))
    name, master, x, y, width, height = BLOCK
    level.components.append(dict(name=name, master=master, status="FIXED", x=x, y=y, orient="N"))
    keep_out = [(x - 540, y - 540, x + width + 540, y + height + 540)]

    # Place each cluster on two rows around its centre
    for (row, column), centre in CLUSTERS.items():
        cells = list(MIX.items())
        half = (len(cells) + 1) // 2
        for line, part in enumerate((cells[:half], cells[half:])):
            span = sum(round(CELLS[master][0] * 1000) for _, master in part)
            x = (centre - span // 2) // SITE * SITE
            y = (CLUSTER_ROW + line) * ROW
            for key, master in part:
                level.components.append(dict(name=f"spare_{row}_{column}_{key}", master=master, status="FIXED",
                                             x=x, y=y, orient="N" if (CLUSTER_ROW + line) % 2 == 0 else "FS"))
                x += round(CELLS[master][0] * 1000)
        keep_out.append((centre - 4000, CLUSTER_ROW * ROW - 270, centre + 4000, (CLUSTER_ROW + 2) * ROW + 270))

    # Spread design cells over the rest of the core
    design = []
    for j in range(DIE[1] // (3 * ROW)):
        for i in range(20):
            x, y = 594 + i * 2754, (3 * j + 1) * ROW
            master = DESIGN_MASTERS[(i + j) % 3] if (i + 3 * j) % 7 else "INVx1_ASAP7_75t_L"
            width = round(CELLS[master][0] * 1000)
            if any(x < x1 and x + width > x0 and y < y1 and y + ROW > y0 for x0, y0, x1, y1 in keep_out):
                continue
            design.append(dict(name=f"d_{j}_{i}", master=master, status="PLACED", x=x, y=y,
                               orient="N" if (3 * j + 1) % 2 == 0 else "FS"))
    level.components += design

    # Tie each cluster's inputs to its own tie cell
    for row, column in CLUSTERS:
        pins = [(f"spare_{row}_{column}_tie", "L")]
        for key, master in MIX.items():
            pins += [(f"spare_{row}_{column}_{key}", pin) for pin in CELLS[master][1]]
        level.nets[f"spare_{row}_{column}_tie"] = pins

    # Wire the clock, scan and data nets of the design cells
    level.ports = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT"),
                   ("data_in", "INPUT"), ("data_out", "OUTPUT")]
    clocked = [cell for cell in design if cell["master"] in ("SDFHx4_ASAP7_75t_R", "ICGx4DC_ASAP7_75t_R")]
    level.nets["clk"] = [("PIN", "clk")] + [(cell["name"], "CLK") for cell in clocked]
    level.nets["scan_en"] = [("PIN", "scan_en")] + [(cell["name"], "SE") for cell in clocked]
    flops = [cell["name"] for cell in design if cell["master"] == "SDFHx4_ASAP7_75t_R"][:4]
    level.chain = flops
    previous = ("PIN", "scan_in")
    for index, flop in enumerate(flops):
        level.nets[f"chain_{index}"] = [previous, (flop, "SI")]
        previous = (flop, "QN")
    level.nets["chain_4"] = [previous, ("PIN", "scan_out")]
    buffers = [cell["name"] for cell in design if cell["master"] == "BUFx24_ASAP7_75t_R"]
    level.nets["data_in"] = [("PIN", "data_in"), (buffers[0], "A")]
    level.nets["data_mid"] = [(buffers[0], "Y"), ("u_block", "data_in")]
    level.nets["data_out"] = [("u_block", "data_out"), (buffers[1], "A")]
    level.nets["data_q"] = [(buffers[1], "Y"), ("PIN", "data_out")]
    return level


def connections(pins):
    groups = [f"( {component} {pin} )" for component, pin in pins]
    return "\n      ".join(" ".join(groups[index:index + 6]) for index in range(0, len(groups), 6))


def write_def(level, path, note):
    lines = [f"# {note}, written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN spare_test ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(DIE[1] // ROW):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {DIE[0] // SITE} BY 1 STEP {SITE} 0 ;")

    lines.append(f"COMPONENTS {len(level.components)} ;")
    for component in level.components:
        source = " + SOURCE DIST" if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")) else ""
        lines.append(f"    - {component['name']} {component['master']}{source} + {component['status']} "
                     f"( {component['x']} {component['y']} ) {component['orient']} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(level.ports) + 2} ;")
    for index, (name, direction) in enumerate(level.ports):
        net = next((net for net, pins in level.nets.items() if ("PIN", name) in pins), name)
        lines += [f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -12 -100 ) ( 12 100 )",
                  f"        + FIXED ( 0 {2000 + index * 1000} ) E ;"]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use} ;")
    lines.append("END PINS")

    lines.append("SPECIALNETS 2 ;")
    for supply, pins in level.special.items():
        offset = 0 if supply == "VSS" else ROW
        lines.append(f"    - {supply} {connections(pins)} + USE {'POWER' if supply == 'VDD' else 'GROUND'}")
        rails = [f"M1 18 + SHAPE FOLLOWPIN ( 0 {y} ) ( {DIE[0]} {y} )" for y in range(offset, DIE[1], 2 * ROW)]
        lines.append(f"      + ROUTED {rails[0]}")
        lines += [f"      NEW {rail}" for rail in rails[1:]]
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(level.nets)} ;")
    for net, pins in level.nets.items():
        lines.append(f"    - {net} {connections(pins)} + USE {'CLOCK' if net == 'clk' else 'SIGNAL'}" +
                     ("" if level.routed else " ;"))
        if level.routed:
            lines += ["      + ROUTED M2 ( 14445 13905 ) ( 16227 * )", "      NEW M2 ( 14013 13905 ) ( 14445 * )",
                      "      NEW M1 ( 16227 13905 ) RECT ( -9 -5 9 41 ) ", "      NEW M1 ( 14445 13905 ) VIA12 ;"]
    lines.append("END NETS")

    lines += ["SCANCHAINS 1 ;", "    - chain_0", "      + START PIN scan_in",
              "      + FLOATING " + " ".join(f"{name} ( IN SI ) ( OUT QN )" for name in level.chain),
              "      + STOP PIN scan_out ;", "END SCANCHAINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_block_lef(path):
    name, master, _, _, width, height = BLOCK
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "", f"MACRO {master}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width / 1000:g} BY {height / 1000:g} ;"]
    for pin, direction, use, y in (("data_in", "INPUT", "SIGNAL", 1), ("data_out", "OUTPUT", "SIGNAL", 2),
                                   ("VDD", "INOUT", "POWER", 3), ("VSS", "INOUT", "GROUND", 4)):
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;",
                  f"        RECT 0 {y} 0.024 {y + 0.024} ;", "    END", f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", f"    RECT 0 0 {width / 1000:g} {height / 1000:g} ;", "  END", f"END {master}",
              "", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def placed_at(level, name):
    component = level.component(name)
    return (f"{component['master']} {component['status']} \\({component['x'] / 1000:.3f}, "
            f"{component['y'] / 1000:.3f}\\) {component['orient']}")


# Apply a fault to both layouts, to keep the start comparison clean

def both(change):
    def apply(start, final):
        change(start)
        change(final)
    return apply


def add_fill(level):
    for index in range(8):
        level.components.append(dict(name=f"FILLER_{index}", master="DECAPx4_ASAP7_75t_R" if index % 2 else
                                     "FILLERxp5_ASAP7_75t_R", status="PLACED", x=594 + index * 2754 + 1674,
                                     y=ROW, orient="FS"))


def misnamed(level):
    level.components.append(dict(level.component("spare_0_1_inva"), name="spare_0_1_inve", x=45000))


def moved(start, final):
    final.component("spare_0_1_ao21")["x"] += 540


def flipped(start, final):
    final.component("spare_0_0_nand3")["orient"] = "FN"


def rewired(start, final):
    final.move_pin("spare_0_0_invb", "A", "VSS", special=True)


def gone(start, final):
    final.remove(r"spare_0_1_or2$")


def undriven(level):
    level.nets["spare_0_0_tie"].remove(("spare_0_0_tie", "L"))


def design_on_tie(level):
    level.move_pin("d_20_8", "ENA", "spare_0_0_tie")


def port_on_tie(level):
    level.move_pin("PIN", "data_in", "spare_0_1_tie")


def foreign_master(level):
    level.component("d_3_3")["master"] = "sky130_fd_sc_hd__inv_1"


def port_pin_on_tie(text):
    return text.replace("- data_in + NET data_in ", "- data_in + NET spare_0_1_tie ", 1)


def undeclared(text):
    return re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text, flags=re.M)


def broken_net(text):
    return text.replace("( spare_0_0_inva A )", "( spare_0_0_inva A", 1)


def broken_component(text):
    return text.replace("    - spare_0_0_invc ", "    spare_0_0_invc ", 1)


def truncated(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:lines.index("END NETS\n") - 10])


def no_special(text):
    return re.sub(r"^SPECIALNETS .*?^END SPECIALNETS\n", "", text, flags=re.M | re.S)


# Put a spare flop and a spare NAND2 of cluster 0 0 to use, as a metal change would

def put_to_use(start, final):
    final.move_pin("spare_0_0_sffa", "CLK", "clk")
    final.move_pin("spare_0_0_sffa", "SE", "scan_en")
    final.move_pin("spare_0_0_sffa", "D", "flag_next")
    final.move_pin("spare_0_0_sffa", "QN", "flag_n")
    final.move_pin("spare_0_0_nand2a", "A", "flag_n")
    final.move_pin("spare_0_0_nand2a", "B", "data_mid")
    final.move_pin("spare_0_0_nand2a", "Y", "flag_next")
    final.chain.append("spare_0_0_sffa")


def used_and_moved(start, final):
    put_to_use(start, final)
    final.component("spare_0_0_nand2a")["x"] += 54


def case(description, expect, change=None, text=None, options=(), missing=(), used=None):
    return dict(description=description, expect=expect, change=change, text=text, options=list(options),
                missing=list(missing), used=used)


CASES = {
    "clean": case("two complete clusters within reach, tied to their own tie cells and unchanged since placement",
                  "PASS"),
    "cluster_removed": case("cluster 0 1 removed, leaving the east half beyond reach",
                            r"FAIL coverage: worst \d+\.\d+ um, d_\d+_\d+ at",
                            both(lambda level: level.remove(r"spare_0_1_"))),
    "cluster_incomplete": case("the XOR2 of cluster 0 1 removed",
                               r"FAIL clusters: 1 complete, 1 incomplete(.|\n)*spare_0_1 lacks xor2",
                               both(lambda level: level.remove(r"spare_0_1_xor2$"))),
    "misnamed_spare": case("a fifth inverter in cluster 0 1 under a name that the mix lacks",
                           r"spare_0_1_inve names no cell of the mix", both(misnamed)),
    "input_on_rail": case("a NAND2 input of cluster 0 1 tied to VSS instead of its tie net",
                          r"FAIL inputs: (.|\n)*spare_0_1_nand2a B on supply net VSS, not its own spare_0_1_tie",
                          both(lambda level: level.move_pin("spare_0_1_nand2a", "B", "VSS", special=True))),
    "input_on_other_tie": case("a NOR2 input of cluster 0 1 on the tie net of cluster 0 0",
                               r"spare_0_1_nor2a A on spare_0_0_tie, not its own spare_0_1_tie",
                               both(lambda level: level.move_pin("spare_0_1_nor2a", "A", "spare_0_0_tie"))),
    "output_connected": case("a spare inverter output on a design net", r"FAIL outputs: (.|\n)*spare_0_0_inva Y on data_mid",
                             both(lambda level: level.move_pin("spare_0_0_inva", "Y", "data_mid"))),
    "tie_undriven": case("the tie output of cluster 0 0 left open", r"spare_0_0_tie is not driven by its own tie cell",
                         both(undriven)),
    "design_on_tie": case("a clock gate enable of the design on the tie net of cluster 0 0",
                          r"spare_0_0_tie also connects d_20_8 ENA", both(design_on_tie)),
    "port_on_tie": case("the data_in port on the tie net of cluster 0 1", r"spare_0_1_tie also connects port data_in",
                        both(port_on_tie)),
    "port_pin_on_tie": case("the data_in port on the tie net of cluster 0 1 in the pin section alone",
                            r"spare_0_1_tie also connects port data_in", text=port_pin_on_tie),
    "flop_clocked": case("a spare flop's clock on the design clock",
                         r"FAIL scan and clock: 1 fault on 4 spare flops\n"
                         r"    spare_0_0_sffb CLK on clk, not its own spare_0_0_tie",
                         both(lambda level: level.move_pin("spare_0_0_sffb", "CLK", "clk"))),
    "flop_chained": case("a spare flop listed in the scan chain", r"spare_0_1_sffa in scan chain chain_0",
                         both(lambda level: level.chain.append("spare_0_1_sffa"))),
    "spare_placed": case("a spare buffer PLACED instead of FIXED", r"FAIL fixed: .*\n    spare_0_0_buf is PLACED",
                         both(lambda level: level.component("spare_0_0_buf").update(status="PLACED"))),
    "spare_moved": case("a spare AO21 moved 0.54 um east after placement", None, moved),
    "spare_flipped": case("a spare NAND3 mirrored after placement", None, flipped),
    "spare_rewired": case("a spare inverter input moved to VSS after placement",
                          r"FAIL start: (.|\n)*spare_0_0_invb A was on spare_0_0_tie, now on VSS", rewired),
    "spare_gone": case("a spare OR2 removed after placement", r"FAIL start: (.|\n)*spare_0_1_or2 is gone", gone),
    "no_spares": case("a layout without spare cells", r"FAIL no spare cells in \S*final\.def",
                      both(lambda level: level.remove(r"spare_"))),
    "final_missing": case("no final layout", r"FAIL cannot read \S*final\.def: No such file or directory",
                          missing=["final.def"]),
    "start_missing": case("no placed layout", r"FAIL cannot read \S*start\.def: No such file or directory",
                          missing=["start.def"]),
    "unknown_master": case("a design cell of another library",
                           r"FAIL \S*final\.def: no LEF for sky130_fd_sc_hd__inv_1 \(d_3_3\)",
                           lambda start, final: foreign_master(final)),
    "unparsed_net": case("a tie net with an unclosed connection",
                         r"FAIL \S*final\.def:\d+: cannot read '- spare_0_0_tie", text=broken_net),
    "unparsed_component": case("a component line without its dash",
                               r"FAIL \S*final\.def:\d+: cannot read 'spare_0_0_invc", text=broken_component),
    "component_count": case("one component more declared than listed",
                            r"FAIL \S*final\.def: \d+ statements in COMPONENTS, \d+ declared", text=undeclared),
    "truncated": case("a final layout cut off inside its nets", r"FAIL \S*final\.def ends inside its NETS section",
                      text=truncated),
    "no_special_nets": case("a final layout without its SPECIALNETS section",
                            r"FAIL \S*final\.def: no SPECIALNETS section", text=no_special),
    "band_beyond_reach": case("a band over the whole west half at 15 um", r"FAIL coverage west: worst \d+\.\d+ um",
                              options=["--band", "west:0,0,28,28.08:15"]),
    "used_listed": case("a spare flop and a spare NAND2 put to use, both listed as used", "PASS", put_to_use,
                        used=["spare_0_0_sffa", "spare_0_0_nand2a"]),
    "used_unlisted": case("a spare NAND2 put to use but not listed as used",
                          r"FAIL start: (.|\n)*spare_0_0_nand2a A was on spare_0_0_tie, now on flag_n, "
                          r"and it is not listed as used", put_to_use, used=["spare_0_0_sffa"]),
    "used_unchanged": case("an untouched spare inverter listed as used",
                           r"FAIL start: (.|\n)*spare_0_1_inva is listed as used, but its connections are those of",
                           put_to_use, used=["spare_0_0_sffa", "spare_0_0_nand2a", "spare_0_1_inva"]),
    "used_moved": case("a used spare NAND2 moved one site", r"FAIL start: (.|\n)*spare_0_0_nand2a was NAND2x1_ASAP7_75t_R",
                       used_and_moved, used=["spare_0_0_sffa", "spare_0_0_nand2a"]),
    "used_stranger": case("a used list that names a cluster the layout lacks",
                          r"FAIL used: 1 listed name of no spare cell(.|\n)*spare_9_9_inva", put_to_use,
                          used=["spare_0_0_sffa", "spare_0_0_nand2a", "spare_9_9_inva"]),
    "area_over_share": case("a spare share limit of 1%", r"FAIL area: spares 5\.02 um2, 1\.\d\d% of",
                            options=["--band", BAND, "--max-share", "0.01"]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_block_lef(arguments.out / "block.lef")
    base = build()

    for name, spec in CASES.items():
        folder = arguments.out / name
        folder.mkdir(exist_ok=True)
        start = copy.deepcopy(base)
        final = copy.deepcopy(base)
        final.routed = True
        add_fill(final)
        if spec["change"]:
            spec["change"](start, final)

        # Name the expected difference of a spare moved or mirrored since placement
        expect = spec["expect"]
        if expect is None:
            spare = "spare_0_1_ao21" if name == "spare_moved" else "spare_0_0_nand3"
            expect = f"FAIL start: (.|\\n)*{spare} was {placed_at(start, spare)}, now {placed_at(final, spare)}"

        for file_name, level, note in (("start.def", start, "placed"), ("final.def", final, "final")):
            if file_name in spec["missing"]:
                continue
            path = folder / file_name
            write_def(level, path, f"{note} layout of case {name}")
            if spec["text"] and file_name == "final.def":
                path.write_text(spec["text"](path.read_text()))

        options = spec["options"] or ["--band", BAND]
        if spec["used"] is not None:
            (folder / "used.json").write_text(json.dumps({"used": [{"name": name} for name in spec["used"]]}, indent=1) + "\n")
            options += ["--used", str(folder / "used.json")]
        lines = [spec["description"], f"expect: {expect}"]
        lines += [f"option {options[index]} {options[index + 1]}" for index in range(0, len(options), 2)]
        (folder / "case.txt").write_text("\n".join(lines) + "\n")
        print(f"make_cases: {name}")


if __name__ == "__main__":
    main()
