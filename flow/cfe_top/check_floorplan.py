#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed top held to its floorplan targets
# ===========================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

ASPECT = (2.0, 2.4)            # near 2.2:1
CHANNEL_LIMIT = 12.0           # the specification's
SLVT_LIMIT = 0.35              # share of the top's cells
FEED_PITCH_LIMIT = 50.0
SLICES = [f"u_slice{index}" for index in range(4)]

# Record fields: name, first bit, width, complex
RECORD = [("r00", 0, 16, False), ("r11", 16, 16, False), ("r22", 32, 16, False), ("r33", 48, 16, False),
          ("r01", 64, 32, True), ("r02", 96, 32, True), ("r03", 128, 32, True),
          ("r12", 160, 32, True), ("r13", 192, 32, True), ("r23", 224, 32, True),
          ("inv0", 256, 16, False), ("inv1", 272, 16, False), ("inv2", 288, 16, False), ("inv3", 304, 16, False),
          ("tag", 320, 16, False), ("exponent", 336, 12, False), ("clamp", 348, 4, False)]

AXI_PORTS = ["axi_clk", "axi_rst_n"] + [
    "s_axi_awaddr", "s_axi_awvalid", "s_axi_awready", "s_axi_wdata", "s_axi_wstrb", "s_axi_wvalid",
    "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_bready", "s_axi_araddr", "s_axi_arvalid",
    "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid", "s_axi_rready"]


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.scale = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.stripes = {"VDD": [], "VSS": []}
        self.nets = {}
        self.port_nets = {}
        self.rows = []
        self.read(path)

    def read(self, path):
        sections = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
        section = None
        net = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in sections and not statement:
                    section = words[0]
                    continue
                if words[0] == "END" and not statement:
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                words = text.split()
                if words[0] == "UNITS":
                    self.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    self.die = (min(numbers[0::2]) / self.scale, min(numbers[1::2]) / self.scale,
                                max(numbers[0::2]) / self.scale, max(numbers[1::2]) / self.scale)
                elif section == "COMPONENTS" and words[0] == "-":
                    self.read_component(words, text)
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]) / self.scale, int(words[4]) / self.scale,
                                      int(words[7]) * int(words[11]) / self.scale))
                elif section == "PINS" and words[0] == "-":
                    self.read_pin(words, text)
                elif section == "NETS" and words[0] == "-":
                    self.read_net(words[1], text)
                elif section == "SPECIALNETS" and words[0] == "-":
                    net = words[1] if words[1] in self.stripes else None
                    if net:
                        self.read_stripes(net, text)

    def read_component(self, words, statement):
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            self.components[words[1].replace("\\", "")] = {
                "master": words[2], "status": placed.group(1),
                "x": int(placed.group(2)) / self.scale, "y": int(placed.group(3)) / self.scale,
                "orient": placed.group(4)}

    def read_pin(self, words, statement):
        name = words[1].replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            return
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        self.pins[name] = {
            "x": int(placed.group(2)) / self.scale if placed else None,
            "y": int(placed.group(3)) / self.scale if placed else None,
            "layer": layer.group(1) if layer else None}

    def read_net(self, name, statement):
        name = name.replace("\\", "")
        terminals = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            inst, pin = inst.replace("\\", ""), pin.replace("\\", "")
            if inst == "PIN":
                self.port_nets[pin] = name
            else:
                terminals.append((inst, pin))
        self.nets[name] = terminals

    def read_stripes(self, net, statement):
        pattern = (r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
        for found in re.finditer(pattern, statement):
            width, x, y, x_end, y_end = found.groups()
            if x_end not in ("*", x):
                continue
            low, high = sorted((int(y), int(y_end.replace("*", y))))
            self.stripes[net].append((int(x) / self.scale, low / self.scale, high / self.scale,
                                      int(width) / self.scale))


def macro_size(lef_paths, name):
    for path in lef_paths:
        found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, Path(path).read_text(), re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    return None


# ---------------------------------------------------------------------------
# Expected pin orders, from the specification's rules
# ---------------------------------------------------------------------------

def estimator_order(antennas=8):
    order = []
    for antenna in range(antennas):
        for bit in range(16):
            order += [f"est_data[{32 * antenna + bit}]", f"est_data[{32 * antenna + 16 + bit}]"]
    return order + [f"est_tag[{bit}]" for bit in range(16)] + ["est_valid", "est_ready"]


def detector_order():
    order = ["det_valid", "det_ready"]
    for _, first, width, is_complex in RECORD:
        if is_complex:
            for bit in range(width // 2):
                order += [f"det_data[{first + bit}]", f"det_data[{first + width // 2 + bit}]"]
        else:
            order += [f"det_data[{first + bit}]" for bit in range(width)]
    return order


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
            print(f"  pass  {text}")
        else:
            self.failures.append(text)
            print(f"  FAIL  {text}")


def bits(layout, name):
    return sorted((pin for pin in layout.pins if pin == name or pin.startswith(name + "[")),
                  key=lambda pin: int(pin[len(name) + 1:-1]) if "[" in pin else -1)


def check_outline(layout, checks, slice_size):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    checks.expect(ASPECT[0] <= aspect <= ASPECT[1], f"die {width:.3f} x {height:.3f} um, aspect {aspect:.2f}")

    slices = [layout.components.get(name) for name in SLICES]
    checks.expect(all(slices), "four slices u_slice0 to u_slice3")
    if not all(slices):
        return None
    checks.expect(all(item["master"] == "cfe_slice" for item in slices), "slices are cfe_slice")
    checks.expect(all(item["orient"] == "N" for item in slices), "slices unrotated (R0)")
    checks.expect(all(item["status"] in ("FIXED", "FIRM") for item in slices), "slices fixed")
    checks.expect(len({item["y"] for item in slices}) == 1, "slices in one row")
    xs = [item["x"] for item in slices]
    checks.expect(xs == sorted(xs), "u_slice0 to u_slice3 run west to east")
    channels = [xs[index + 1] - xs[index] - slice_size[0] for index in range(3)]
    checks.expect(all(0 < channel <= CHANNEL_LIMIT for channel in channels),
                  "channels " + ", ".join(f"{channel:.3f}" for channel in channels) + f" um, at most {CHANNEL_LIMIT}")
    return {"x": xs, "y": slices[0]["y"], "width": slice_size[0], "height": slice_size[1], "channels": channels}


def check_srams(layout, checks, row, lef_paths):
    die = layout.die
    banks = sorted((item for item in layout.components.values() if item["master"] == "fakeregfile_64x64"),
                   key=lambda item: item["x"])
    bank_size = macro_size(lef_paths, "fakeregfile_64x64")
    checks.expect(len(banks) == 6, f"{len(banks)} output banks")
    checks.expect(all(item["y"] + bank_size[1] <= row["y"] for item in banks), "output banks in the south strip")
    checks.expect(all(item["x"] >= (die[2] - die[0]) / 2 for item in banks), "output banks in the east half")
    # Pins on the macro's west edge at R0 (N), toward the output port
    checks.expect(all(item["orient"] == "N" for item in banks), "output bank pins face west")
    names = sorted((name for name, item in layout.components.items() if item["master"] == "fakeregfile_64x64"),
                   key=lambda name: layout.components[name]["x"])
    checks.expect(names == sorted(names), "output banks 0 to 5 west to east")

    rams = [item for item in layout.components.values() if item["master"] == "fakeram7_256x32"]
    ram_size = macro_size(lef_paths, "fakeram7_256x32")
    checks.expect(len(rams) == 1, "one noise RAM")
    if rams:
        ram = rams[0]
        checks.expect(ram["x"] + ram_size[0] <= row["x"][0], "noise RAM in the west column")
        checks.expect(ram["y"] + ram_size[1] >= row["y"] + row["height"] - ram_size[1] / 2,
                      "noise RAM near the north edge")
        checks.expect(ram["orient"] == "FN", "noise RAM pins face east, toward the column's logic")
    macros = banks + rams
    checks.expect(all(item["status"] in ("FIXED", "FIRM") for item in macros), "SRAMs fixed")


def pins_in_order(layout, names):
    placed = [(layout.pins[name]["x"], name) for name in names]
    return [name for _, name in sorted(placed)]


def chain_plan(layout, lef_paths):
    """Chains of each slice, and all chains of the top."""
    per_slice = 0
    for path in lef_paths:
        text = Path(path).read_text()
        found = re.search(r"MACRO\s+cfe_slice\b(.*?)END\s+cfe_slice", text, re.S)
        if found:
            per_slice = len(re.findall(r"PIN\s+scan_in\[\d+\]", found.group(1)))
    total = sum(1 for name in layout.pins if name.startswith("scan_in["))
    return per_slice, total


def check_pins(layout, checks, row, per_slice, total):
    die = layout.die
    middle = (die[0] + die[2]) / 2
    south = lambda name: abs(layout.pins[name]["y"] - die[1]) < 1.0
    north = lambda name: abs(layout.pins[name]["y"] - die[3]) < 1.0

    unplaced = [name for name, pin in layout.pins.items() if pin["x"] is None]
    checks.expect(not unplaced, f"every signal port placed ({len(layout.pins)} ports)")
    if unplaced:
        return

    estimator = estimator_order()
    missing = [name for name in estimator if name not in layout.pins]
    checks.expect(not missing, "estimator ports present")
    if not missing:
        checks.expect(all(south(name) and layout.pins[name]["x"] < middle for name in estimator),
                      "estimator pins on the west half of the south edge")
        checks.expect(pins_in_order(layout, estimator) == estimator,
                      "estimator pins antenna-major, I and Q bits interleaved, antenna 0 west")

    detector = detector_order()
    missing = [name for name in detector if name not in layout.pins]
    checks.expect(not missing, "detector ports present")
    if not missing:
        checks.expect(all(south(name) and layout.pins[name]["x"] > middle for name in detector),
                      "detector pins on the east half of the south edge")
        checks.expect(pins_in_order(layout, detector) == detector,
                      "detector pins in record field order, I and Q bits interleaved")

    axi = [pin for name in AXI_PORTS for pin in bits(layout, name)]
    checks.expect(len(axi) == 108, f"{len(axi)} AXI4-Lite, axi_clk and axi_rst_n ports")
    checks.expect(all(north(name) and layout.pins[name]["x"] < row["x"][0] for name in axi),
                  "AXI4-Lite pins, axi_clk and axi_rst_n on the north edge above the west column")

    channel_west = row["x"][1] + row["width"]
    channel_east = row["x"][2]
    trunk = (channel_west + channel_east) / 2
    for name in ("clk", "rst_n", "scan_en"):
        checks.expect(name in layout.pins and north(name) and abs(layout.pins[name]["x"] - trunk) <= 10.0,
                      f"{name} on the north edge within 10 um of the u_slice1-u_slice2 channel")

    for index, x in enumerate(row["x"]):
        first, last = per_slice * index, per_slice * index + per_slice - 1
        chains = [f"scan_{side}[{chain}]" for chain in range(first, last + 1) for side in ("in", "out")]
        checks.expect(per_slice > 0 and all(name in layout.pins and north(name) and x <= layout.pins[name]["x"] <= x + row["width"]
                                            for name in chains), f"chains {first} to {last} above u_slice{index}")
    own = [f"scan_{side}[{chain}]" for chain in range(4 * per_slice, total) for side in ("in", "out")]
    checks.expect(bool(own) and all(name in layout.pins and north(name) for name in own),
                  f"chains {4 * per_slice} to {total - 1} on the north edge")


def check_cells(layout, checks):
    cells = [item["master"] for item in layout.components.values()
             if item["master"].endswith(("_L", "_R", "_SL")) and not item["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    checks.expect(share <= SLVT_LIMIT, f"SLVT {slvt} of {len(cells)} cells ({100 * share:.1f}%), at most 35%")


def check_feed_points(layout, checks, sources_path):
    sources = tomllib.loads(Path(sources_path).read_text())["power"]["sources"]
    for net, stripes in layout.stripes.items():
        points = sources.get(net, [])
        checks.expect(bool(stripes) and bool(points), f"{net}: {len(stripes)} M7 stripes, {len(points)} feed points")
        off = [point for point in points
               if point[0] != "M7" or not any(abs(point[1] - x) <= width / 2 and low <= point[2] <= high
                                              for x, low, high, width in stripes)]
        checks.expect(not off, f"{net}: every feed point on one of its M7 stripes"
                      + (f", not {off[0]}" if off else ""))
        worst = 0.0 if stripes else float("inf")
        for x, low, high, width in stripes:
            ys = sorted(point[2] for point in points if abs(point[1] - x) <= width / 2 and low <= point[2] <= high)
            if not ys:
                worst = float("inf")
                break
            # A stripe's ends count double: they lie half a pitch from the feed.
            gaps = [b - a for a, b in zip(ys, ys[1:])] + [2 * (ys[0] - low), 2 * (high - ys[-1])]
            worst = max(worst, *gaps)
        checks.expect(worst <= FEED_PITCH_LIMIT, f"{net}: feed pitch along every stripe {worst:.1f} um, at most 50")


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L")


def is_buffer(master):
    return master.startswith(("BUF", "HB", "INV"))


def check_keepouts(layout, checks, lef_paths, keepout=2.0):
    macros = []
    for name, item in layout.components.items():
        size = macro_size(lef_paths, item["master"]) if not item["master"].endswith(("_L", "_R", "_SL")) else None
        if size:
            width, height = size if item["orient"] in ("N", "S", "FN", "FS") else size[::-1]
            macros.append((name, item["x"] - keepout + 0.001, item["y"] - keepout + 0.001,
                           item["x"] + width + keepout - 0.001, item["y"] + height + keepout - 0.001))
    row_height = 0.27
    inside = [row for row in layout.rows
              if any(row[0] < x1 and x0 < row[0] + row[2] and row[1] < y1 and y0 < row[1] + row_height
                     for _, x0, y0, x1, y1 in macros)]
    checks.expect(not inside, f"no row within {keepout} um of the {len(macros)} macros ({len(inside)} rows)")


def check_chains(layout, checks, per_slice, total, chain_max=1000):
    masters = {name: item["master"] for name, item in layout.components.items()}
    terminal_net = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            terminal_net[terminal] = net
    driver = {}
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            if pin in OUTPUT_PINS and not masters.get(inst, "").startswith(("fake", "cfe_slice")):
                driver[net] = (inst, pin)
    net_port = {net: port for port, net in layout.port_nets.items()}

    def clock_root(inst):
        net = terminal_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in net_port:
                return net_port[net]
            source = driver.get(net)
            if source is None:
                return None
            inputs = [pin for pin in ("CLK", "A") if (source[0], pin) in terminal_net]
            net = terminal_net[(source[0], inputs[0])] if inputs else None
        return None

    def next_stage(net, depth=0):
        found = []
        for inst, pin in layout.nets.get(net, []):
            master = masters.get(inst, "")
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", inst))
            elif master == "cfe_slice" and pin.startswith("scan_in"):
                found.append(("slice", f"{inst}/{pin}"))
            elif is_buffer(master) and pin == "A" and depth < 16 and (inst, "Y") in terminal_net:
                found.extend(next_stage(terminal_net[(inst, "Y")], depth + 1))
        if net in net_port and net_port[net].startswith("scan_out"):
            found.append(("port", net_port[net]))
        return found

    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    chained = set()
    for chain in range(total):
        start = layout.port_nets.get(f"scan_in[{chain}]")
        if start is None:
            checks.expect(False, f"chain {chain}: scan_in[{chain}] open")
            continue
        following = next_stage(start)
        if chain < 4 * per_slice:
            slice_pin = f"u_slice{chain // per_slice}/scan_in[{chain % per_slice}]"
            out_net = terminal_net.get((f"u_slice{chain // per_slice}", f"scan_out[{chain % per_slice}]"))
            ends = next_stage(out_net) if out_net else []
            checks.expect(following == [("slice", slice_pin)] and ends == [("port", f"scan_out[{chain}]")],
                          f"chain {chain} runs through {slice_pin}")
            continue
        members, clocks, fault = [], set(), None
        while fault is None:
            if len(following) != 1:
                fault = f"forks or stops after {len(members)} flops"
            elif following[0][0] == "port":
                if following[0][1] != f"scan_out[{chain}]":
                    fault = f"ends at {following[0][1]}"
                break
            elif following[0][0] != "flop" or following[0][1] in chained:
                fault = f"meets {following[0][1]} again or leaves the top"
            else:
                inst = following[0][1]
                chained.add(inst)
                members.append(inst)
                clocks.add(clock_root(inst))
                out = terminal_net.get((inst, "QN"))
                following = next_stage(out) if out else []
        wanted = "axi_clk" if chain == total - 1 else "clk"
        checks.expect(fault is None and 0 < len(members) <= chain_max and clocks == {wanted},
                      f"chain {chain}: {len(members)} flops on {', '.join(sorted(map(str, clocks))) or 'no clock'}"
                      + (f", {fault}" if fault else ""))
    left = flops - chained
    checks.expect(not left, f"every top scan flop on a chain ({len(left)} left)")

    enable = layout.port_nets.get("scan_en")
    reached, stack, seen = set(), [enable] if enable else [], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, []):
            master = masters.get(inst, "")
            if is_buffer(master) and pin == "A" and (inst, "Y") in terminal_net:
                stack.append(terminal_net[(inst, "Y")])
            elif pin == "SE" or (master == "cfe_slice" and pin == "scan_en"):
                reached.add(inst)
    needing = {name for name, master in masters.items() if master.startswith(("SDF", "ICG", "cfe_slice"))}
    checks.expect(needing <= reached, f"scan_en reaches {len(reached & needing)} of {len(needing)} test enables")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="slice and SRAM abstracts")
    parser.add_argument("--sources", required=True, help="sign-off feed points")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched")
    args = parser.parse_args()

    layout = Layout(args.def_path)
    checks = Checks()
    slice_size = macro_size(args.lef, "cfe_slice")
    if layout.die is None or slice_size is None:
        sys.exit("check_floorplan.py: no die in the DEF or no cfe_slice in the LEF files")

    per_slice, total = chain_plan(layout, args.lef)
    print("Outline and slices")
    row = check_outline(layout, checks, slice_size)
    if row:
        print("SRAMs")
        check_srams(layout, checks, row, args.lef)
        print("Pins")
        check_pins(layout, checks, row, per_slice, total)
        print("Keep-outs")
        check_keepouts(layout, checks, args.lef)
    print("Cells")
    check_cells(layout, checks)
    if args.chains:
        print("Scan")
        check_chains(layout, checks, per_slice, total)
    print("Feed points")
    check_feed_points(layout, checks, args.sources)

    print(f"{checks.passes} passed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures or not row else 0)


if __name__ == "__main__":
    main()
