# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================

# Runs in OpenROAD's Python (openroad -python -exit check_floorplan.py ...).

import argparse
import fnmatch
import sys

from openroad import Design, Tech

FILL = ("FILLER", "DECAP")
PHYSICAL_ONLY = ("TAPCELL",) + FILL
INVERTERS = ("INV", "CKINV")
REPEATERS = ("BUF", "HB") + INVERTERS
ORIENT_FLIPS_X = {"R0": False, "MX": False, "MY": True, "R180": True}


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="report of floorplan.py")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-ceiling", type=float, default=70.0,
                        help="highest placed utilization that the plan accepts")
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--legal", action="store_true", help="the placement is legal")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--flow-top-layer", required=True)
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--south", nargs="*", default=[])
    parser.add_argument("--north", nargs="*", default=[])
    parser.add_argument("--macro", nargs="*", default=[], help="INSTANCE_OR_MASTER:QUADRANT:PIN_SIDE")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", help="signoff/pending")
    return parser.parse_args()


def pending_keys(path, prefix):
    """Rows of the pending list that name this script's checks."""
    keys = set()
    if path:
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words and words[0].startswith(prefix):
                        keys.add(words[0])
        except FileNotFoundError:
            pass
    return keys


def plain(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, block, tech):
        self.block = block
        self.tech = tech
        self.dbu = block.getDbUnitsPerMicron()
        self.results = []

    def record(self, name, faults, figure):
        self.results.append((name, faults, figure))

    def layer_level(self, name):
        layer = self.tech.findLayer(name)
        if layer is None:
            sys.exit(f"check_floorplan: no layer {name}")
        return layer.getRoutingLevel()

    # -----------------------------------------------------------------------
    # Outline and utilization
    # -----------------------------------------------------------------------

    def outline(self, report, target, ceiling):
        plan = {}
        with open(report) as handle:
            for line in handle:
                words = line.split()
                if words:
                    plan[words[0]] = words[1:]
        core = self.block.getCoreArea()
        width = (core.xMax() - core.xMin()) / self.dbu
        height = (core.yMax() - core.yMin()) / self.dbu
        faults = []
        planned = (float(plan["core_um"][0]), float(plan["core_um"][2]))
        if abs(width - planned[0]) > 0.01 or abs(height - planned[1]) > 0.01:
            faults.append(f"core {width:.2f} x {height:.2f} um, planned {planned[0]:.2f} x {planned[1]:.2f}")
        start = float(plan["utilization_pct"][0])
        if abs(start - target) > 0.5:
            faults.append(f"outline drawn for {start:.2f}% of the synthesized area, target {target}%")

        area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getName().startswith(FILL):
                continue
            area += master.getWidth() * master.getHeight() / self.dbu ** 2
        utilization = 100.0 * area / (width * height)
        if utilization < target - 1.0 or utilization > ceiling:
            faults.append(f"utilization {utilization:.1f}% outside {target - 1.0:.0f} to {ceiling:.0f}%")
        self.record("outline", faults, f"core {width:.2f} x {height:.2f} um, start {start:.2f}%, "
                    f"now {utilization:.1f}%")

    # -----------------------------------------------------------------------
    # Keep-outs round the macros
    # -----------------------------------------------------------------------

    def keepouts(self, keepout, legal):
        margin = int(round(keepout * self.dbu)) - 1
        zones = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                zones.append((plain(inst.getName()), box.xMin() - margin, box.yMin() - margin,
                              box.xMax() + margin, box.yMax() + margin))

        def inside(box):
            for name, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                    return name
            return None

        faults = []
        for row in self.block.getRows():
            name = inside(row.getBBox())
            if name:
                faults.append(f"row {row.getName()} within {keepout} um of {name}")
        # Cells stand on their rows only once the placement is legal.
        if legal:
            for inst in self.block.getInsts():
                if inst.getMaster().isBlock() or not inst.isPlaced():
                    continue
                name = inside(inst.getBBox())
                if name:
                    faults.append(f"{plain(inst.getName())} within {keepout} um of {name}")
        self.record("keep-outs", faults, f"{len(zones)} macros, {keepout} um, "
                    f"{'rows and cells' if legal else 'rows'}")

    # -----------------------------------------------------------------------
    # Macros: quadrant and the side of their pins
    # -----------------------------------------------------------------------

    def macros(self, rules):
        core = self.block.getCoreArea()
        middle_x = (core.xMin() + core.xMax()) / 2
        middle_y = (core.yMin() + core.yMax()) / 2
        faults = []
        seen = 0
        # A rule names an instance pattern or a master; the first that
        # matches holds.
        wanted = [rule.split(":") for rule in rules]
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            name = plain(inst.getName())
            rule = next((entry for entry in wanted
                         if fnmatch.fnmatchcase(name, entry[0]) or entry[0] == master.getName()), None)
            if rule is None:
                faults.append(f"{name}: no rule for {master.getName()}")
                continue
            seen += 1
            quadrant, side = rule[1], rule[2]
            box = inst.getBBox()
            centre_x = (box.xMin() + box.xMax()) / 2
            centre_y = (box.yMin() + box.yMax()) / 2
            found = ("s" if centre_y < middle_y else "n") + ("w" if centre_x < middle_x else "e")
            if found != quadrant:
                faults.append(f"{name} stands in the {found} quadrant, not {quadrant}")
            orient = inst.getOrient()
            if orient not in ORIENT_FLIPS_X:
                faults.append(f"{name} is turned ({orient}), so its pin edge is not vertical")
                continue
            pin_side = self.master_pin_side(master)
            if ORIENT_FLIPS_X[orient]:
                pin_side = {"west": "east", "east": "west"}.get(pin_side, pin_side)
            if pin_side != side:
                faults.append(f"{name} ({orient}) has its pins on the {pin_side}, not the {side}")
        self.record("macros", faults, f"{seen} placed by rule")

    def master_pin_side(self, master):
        sides = set()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.xMin() == 0:
                        sides.add("west")
                    elif shape.xMax() == master.getWidth():
                        sides.add("east")
                    else:
                        sides.add("inside")
        return sides.pop() if len(sides) == 1 else "both"

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    def pins(self, south, north, top_level):
        die = self.block.getDieArea()
        faults = []
        count = 0
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            count += 1
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in south):
                wanted = "south"
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in north):
                wanted = "north"
            else:
                faults.append(f"{name} has no edge in the plan")
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                faults.append(f"{name} is not placed")
                continue
            for box in boxes:
                if box.yMin() == die.yMin():
                    edge = "south"
                elif box.yMax() == die.yMax():
                    edge = "north"
                else:
                    edge = "east or west"
                if edge != wanted:
                    faults.append(f"{name} on the {edge} edge, planned {wanted}")
                if box.getTechLayer().getRoutingLevel() > top_level:
                    faults.append(f"{name} on {box.getTechLayer().getName()}")
        self.record("pin sides", faults, f"{count} ports")

    # -----------------------------------------------------------------------
    # Scan chains and scan_en
    # -----------------------------------------------------------------------

    @staticmethod
    def is_buffer(inst):
        name = inst.getMaster().getName()
        return name.startswith(REPEATERS)

    def next_scan_pins(self, net, depth=0):
        found = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif self.is_buffer(inst) and depth < 16:
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        found.extend(self.next_scan_pins(out.getNet(), depth + 1))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        return found

    def chains(self, expected, longest):
        faults = []
        flops = {plain(inst.getName()) for inst in self.block.getInsts()
                 if inst.getMaster().getName().startswith("SDF")}
        chained = set()
        lengths = []
        for index in range(expected):
            start = self.block.findBTerm(f"scan_in[{index}]")
            if start is None or start.getNet() is None:
                faults.append(f"scan_in[{index}] missing or open")
                continue
            net = start.getNet()
            length = 0
            end = None
            while True:
                following = self.next_scan_pins(net)
                if len(following) != 1:
                    faults.append(f"chain {index} forks or stops after {length} flops")
                    break
                kind, item = following[0]
                if kind == "port":
                    end = item.getName()
                    break
                name = plain(item.getName())
                if name in chained:
                    faults.append(f"chain {index} meets {name} a second time")
                    break
                chained.add(name)
                length += 1
                out = item.findITerm("QN")
                if out is None or out.getNet() is None:
                    faults.append(f"chain {index} stops at {name}")
                    break
                net = out.getNet()
            lengths.append(length)
            if end is not None and end != f"scan_out[{index}]":
                faults.append(f"chain {index} ends at {end}")
            if length > longest:
                faults.append(f"chain {index} holds {length} flops, over {longest}")
        extra = self.block.findBTerm(f"scan_in[{expected}]")
        if extra is not None:
            faults.append(f"more than {expected} scan inputs")
        left = flops - chained
        if left:
            faults.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
        self.record("scan chains", faults, f"{len(lengths)} chains, {min(lengths, default=0)} to "
                    f"{max(lengths, default=0)} flops, {len(flops)} scan flops")

    def scan_enable(self):
        faults = []
        port = self.block.findBTerm("scan_en")
        reached = set()
        largest = 0
        if port is None or port.getNet() is None:
            faults.append("scan_en missing or open")
        else:
            # Nets of the buffer tree, each with its count of inversions
            stack = [(port.getNet(), 0)]
            visited = set()
            while stack:
                net, inversions = stack.pop()
                if net.getId() in visited:
                    continue
                visited.add(net.getId())
                loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
                largest = max(largest, len(loads))
                for iterm in loads:
                    inst = iterm.getInst()
                    if self.is_buffer(inst):
                        flip = inst.getMaster().getName().startswith(INVERTERS)
                        for out in inst.getITerms():
                            if out.isOutputSignal() and out.getNet() is not None:
                                stack.append((out.getNet(), inversions + flip))
                    elif iterm.getMTerm().getName() == "SE":
                        if inversions % 2:
                            faults.append(f"{plain(inst.getName())} takes scan_en inverted")
                        reached.add(plain(inst.getName()))
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if master.startswith(("SDF", "ICG")) and plain(inst.getName()) not in reached:
                faults.append(f"{plain(inst.getName())} SE does not come from scan_en")
        self.record("scan_en", faults, f"{len(reached)} test enables, largest fan-out {largest}")

    # -----------------------------------------------------------------------
    # Routing layers and thresholds
    # -----------------------------------------------------------------------

    def layers(self, top_layer, flow_top_layer):
        top_level = self.layer_level(top_layer)
        faults = []
        if self.layer_level(flow_top_layer) != top_level:
            faults.append(f"the flow routes up to {flow_top_layer}, planned {top_layer}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia():
                        continue
                    if wire.getTechLayer().getRoutingLevel() > top_level:
                        faults.append(f"{net.getName()} has a strap on {wire.getTechLayer().getName()}")
                        break
        self.record("routing layers", faults, f"up to {top_layer}")
        return top_level

    def thresholds(self, slvt_max):
        total = 0
        slvt = 0
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            if inst.getMaster().isBlock() or name.startswith(PHYSICAL_ONLY):
                continue
            total += 1
            if name.endswith("_SL"):
                slvt += 1
        share = 100.0 * slvt / max(total, 1)
        faults = [] if share <= slvt_max else [f"SLVT {share:.1f}% of cells, over {slvt_max}%"]
        self.record("SLVT share", faults, f"{slvt} of {total} cells, {share:.1f}%")


def main():
    args = options()
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    checker = Checker(block, tech.getDB().getTech())
    checker.outline(args.floorplan, args.utilization, args.utilization_ceiling)
    checker.keepouts(args.keepout, args.legal)
    checker.macros(args.macro)
    top_level = checker.layers(args.top_layer, args.flow_top_layer)
    checker.pins(args.south, args.north, top_level)
    checker.chains(args.chains, args.chain_max)
    checker.scan_enable()
    checker.thresholds(args.slvt_max)

    # A miss listed in the pending list is shown but lets the run pass; a
    # listed check that passes must leave the list.
    prefix = f"{args.level}.floorplan."
    pending = pending_keys(args.pending, prefix)
    passed = failed = 0
    for name, faults, figure in checker.results:
        key = prefix + name.replace(" ", "_").replace("-", "_")
        if faults and key in pending:
            verdict = "OPEN"
        elif faults:
            verdict = "FAIL"
        elif key in pending:
            verdict = "FAIL"
            faults = [f"passes, so {key} must leave {args.pending}"]
        else:
            verdict = "PASS"
        print(f"{verdict:<5} {name:<15} {figure}")
        for fault in faults[:10]:
            print(f"      {fault}")
        if len(faults) > 10:
            print(f"      and {len(faults) - 10} more")
        pending.discard(key)
        passed += verdict != "FAIL"
        failed += verdict == "FAIL"
    for key in sorted(pending):
        print(f"FAIL  {key} names no check of this script")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
