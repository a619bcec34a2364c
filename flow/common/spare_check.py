# ===========================================================================
# spare_check.py : spare gate groups of a routed level
# ===========================================================================

# Runs in OpenROAD's Python (openroad -python -exit spare_check.py ...).

import argparse
import os
import re
import sys

import odb

SPARE_KINDS = (
    ("and2", "AND2x2_ASAP7_75t_R", 4),
    ("or2", "OR2x2_ASAP7_75t_R", 2),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx2_ASAP7_75t_R", 2),
    ("buf", "BUFx4f_ASAP7_75t_R", 2),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("dff", "DFFHQNx1_ASAP7_75t_R", 2),
)
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
FLOP_MASTER = "DFFHQNx1_ASAP7_75t_R"
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
SUPPLY = ("POWER", "GROUND")


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", type=int, required=True, help="expected number of groups")
    parser.add_argument("--base", help="DEF of the base that this layout was changed from")
    parser.add_argument("--used", nargs="+", default=[], help="spare cells taken by a metal-only change")
    parser.add_argument("--level", required=True)
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def expected_cells(group):
    cells = {}
    for kind, master, count in SPARE_KINDS:
        for index in range(count):
            cells[f"{group}_{kind}_{index}"] = master
    cells[f"{group}_tie"] = TIE_MASTER
    return cells


def declared_counts(path):
    """Section counts that the DEF declares, to hold the reader to them."""
    counts = {}
    pattern = re.compile(r"^(COMPONENTS|NETS|PINS) (\d+) ;")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def read_layout(lefs, def_file):
    if not os.path.isfile(def_file):
        sys.exit(f"spare_check: no file {def_file}")
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"spare_check: no file {lef}")

    # A database of its own for each layout, so that a base can be read
    # beside it.
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    if database.getTech() is None:
        sys.exit("spare_check: no technology in the LEF files")
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        sys.exit(f"spare_check: {def_file} could not be read")
    block = chip.getBlock()

    # The reader skips some faults with a warning, so what it built must
    # match what the file declares.
    declared = declared_counts(def_file)
    built = {"COMPONENTS": len(block.getInsts()), "NETS": len(block.getNets()) - special_nets(block),
             "PINS": len(block.getBTerms())}
    for section, count in built.items():
        if declared.get(section) != count:
            sys.exit(f"spare_check: {def_file} declares {declared.get(section)} {section}, "
                     f"{count} were read")
    return database, block


def special_nets(block):
    return sum(1 for net in block.getNets() if net.isSpecial())


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]


def net_name(iterm):
    net = iterm.getNet()
    return plain(net.getName()) if net is not None else None


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


class SpareCheck:
    def __init__(self, layout, used):
        self.database, self.block = layout
        self.used = set(used)
        self.results = []
        self.spares = {}
        self.groups = {}
        self.stray = []
        for inst in self.block.getInsts():
            name = plain(inst.getName())
            if not name.startswith("spare_"):
                continue
            self.spares[name] = inst
            match = SPARE_NAME.match(name)
            if match:
                group = f"spare_{match.group(1)}_{match.group(2)}"
                self.groups.setdefault(group, []).append(name)
            else:
                self.stray.append(name)

    def record(self, name, faults, figure):
        self.results.append((name, faults, figure))

    def is_free(self, name):
        return name not in self.used

    # -----------------------------------------------------------------------
    # Groups and their cells
    # -----------------------------------------------------------------------

    def group_count(self, expected):
        faults = []
        if len(self.groups) != expected:
            faults.append(f"{len(self.groups) - expected:+d} groups against the grid's count")
        self.record("groups", faults, f"{len(self.groups)} groups, expected {expected}")

    def contents(self):
        faults = [f"{name} is named as a spare but fits no group" for name in self.stray]
        for group in sorted(self.groups):
            wanted = expected_cells(group)
            found = set(self.groups[group])
            for name in sorted(set(wanted) - found):
                faults.append(f"{name} ({wanted[name]}) missing")
            for name in sorted(found - set(wanted)):
                faults.append(f"{name} ({self.spares[name].getMaster().getName()}) is not part of a group")
            for name in sorted(found & set(wanted)):
                inst = self.spares[name]
                master = inst.getMaster().getName()
                if master != wanted[name]:
                    faults.append(f"{name} is {master}, not {wanted[name]}")
                if not inst.isPlaced():
                    faults.append(f"{name} is not placed")
        size = len(expected_cells("spare"))
        self.record("group contents", faults, f"{len(self.groups)} groups, {len(self.spares)} cells, "
                    f"{size} a group ({size - 1} gates and flops, 1 tie)")

    # -----------------------------------------------------------------------
    # Tie nets, open outputs and scan
    # -----------------------------------------------------------------------

    def tie_nets(self):
        faults = []
        sizes = {}
        for group in sorted(self.groups):
            tie_name = f"{group}_low"
            tie_cell = f"{group}_tie"
            net = self.block.findNet(tie_name)
            tie = self.spares.get(tie_cell)
            if net is None:
                faults.append(f"{group} has no net {tie_name}")
                continue
            members = set(self.groups[group])

            # Every input of the group's free cells on the net
            for name in sorted(members):
                if name == tie_cell or not self.is_free(name):
                    continue
                for iterm in signal_pins(self.spares[name]):
                    if iterm.isInputSignal() and net_name(iterm) != tie_name:
                        faults.append(f"{pin_name(iterm)} is on {net_name(iterm) or 'no net'}, not {tie_name}")

            # Driven by the group's tie cell alone and holding nothing else
            drivers = []
            for iterm in net.getITerms():
                owner = plain(iterm.getInst().getName())
                if iterm.isOutputSignal():
                    drivers.append(pin_name(iterm))
                elif owner not in members:
                    faults.append(f"{tie_name} reaches {pin_name(iterm)} outside the group")
            if tie is None or drivers != [f"{tie_cell}/L"]:
                faults.append(f"{tie_name} is driven by {', '.join(drivers) or 'nothing'}, "
                              f"not by {tie_cell}/L alone")
            for bterm in net.getBTerms():
                faults.append(f"{tie_name} reaches port {bterm.getName()}")
            sizes[len(net.getITerms())] = sizes.get(len(net.getITerms()), 0) + 1
        shown = ", ".join(f"{count} of {pins} pins" for pins, count in sorted(sizes.items()))
        self.record("tie nets", faults, f"{sum(sizes.values())} nets ({shown or 'none'})")

    def open_outputs(self):
        faults = []
        outputs = 0
        for name in sorted(self.spares):
            if name.endswith("_tie") or not self.is_free(name):
                continue
            for iterm in signal_pins(self.spares[name]):
                if iterm.isOutputSignal():
                    outputs += 1
                    if iterm.getNet() is not None:
                        faults.append(f"{pin_name(iterm)} drives {net_name(iterm)}")
        self.record("open outputs", faults, f"{outputs} outputs of gates and flops, "
                    f"{len(faults) or 'none'} on a net")

    def scan(self):
        scan_nets = set()
        for inst in self.block.getInsts():
            iterm = inst.findITerm("SI")
            if iterm is not None and iterm.getNet() is not None:
                scan_nets.add(plain(iterm.getNet().getName()))
        scan_ports = 0
        for bterm in self.block.getBTerms():
            if bterm.getName().startswith("scan_") and bterm.getNet() is not None:
                scan_nets.add(plain(bterm.getNet().getName()))
                scan_ports += 1
        faults = []
        flops = 0
        for name in sorted(self.spares):
            inst = self.spares[name]
            if inst.getMaster().getName() != FLOP_MASTER or not self.is_free(name):
                continue
            flops += 1
            for iterm in signal_pins(inst):
                if net_name(iterm) in scan_nets:
                    faults.append(f"{pin_name(iterm)} is on scan net {net_name(iterm)}")
        self.record("scan", faults, f"{len(faults) or 'no'} pin{'s' if len(faults) > 1 else ''} of the "
                    f"{flops} spare flops on the {len(scan_nets)} nets of scan flop SI pins and "
                    f"{scan_ports} scan ports")

    # -----------------------------------------------------------------------
    # Against the base
    # -----------------------------------------------------------------------

    def against_base(self, base):
        faults = []
        for name in sorted(set(base.spares) - set(self.spares)):
            faults.append(f"{name} is in the base only")
        for name in sorted(set(self.spares) - set(base.spares)):
            faults.append(f"{name} is not in the base")
        same = 0
        for name in sorted(set(self.spares) & set(base.spares)):
            inst, old = self.spares[name], base.spares[name]
            if inst.getMaster().getName() != old.getMaster().getName():
                faults.append(f"{name} is {inst.getMaster().getName()}, "
                              f"{old.getMaster().getName()} in the base")
            if inst.getLocation() != old.getLocation() or inst.getOrient() != old.getOrient():
                faults.append(f"{name} at {inst.getLocation()} {inst.getOrient()}, "
                              f"{old.getLocation()} {old.getOrient()} in the base")
            if self.is_free(name):
                before = {iterm.getMTerm().getName(): net_name(iterm) for iterm in signal_pins(old)}
                for iterm in signal_pins(inst):
                    pin = iterm.getMTerm().getName()
                    if net_name(iterm) != before.get(pin):
                        faults.append(f"{pin_name(iterm)} on {net_name(iterm) or 'no net'}, "
                                      f"{before.get(pin) or 'no net'} in the base")
            same += 1
        self.record("base", faults, f"{same} spares compared on master, location, orientation and "
                    f"{'connections' if not self.used else 'connections of the free ones'}")

    # -----------------------------------------------------------------------
    # Used cells and figures
    # -----------------------------------------------------------------------

    def used_cells(self):
        faults = []
        for name in sorted(self.used):
            if name not in self.spares:
                faults.append(f"{name} is not a spare cell of this layout")
            elif name.endswith("_tie"):
                faults.append(f"{name} is a tie cell, which a change never takes")
        self.record("used", faults, f"{len(self.used)} cell{'s' if len(self.used) > 1 else ''} exempt from "
                    f"the tie and open-output rules")

    def used_connections(self):
        for name in sorted(self.used & set(self.spares)):
            inst = self.spares[name]
            pins = ", ".join(f"{iterm.getMTerm().getName()} {net_name(iterm) or 'open'}"
                             for iterm in signal_pins(inst))
            print(f"{'used':<16} {name} {inst.getMaster().getName()}: {pins}")

    def figures(self):
        dbu = self.block.getDbUnitsPerMicron()

        def area(inst):
            master = inst.getMaster()
            return master.getWidth() * master.getHeight() / dbu ** 2

        masters = {}
        spare_area = 0.0
        for inst in self.spares.values():
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
            spare_area += area(inst)
        counted = 0.0
        left_out = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            if master.getName().startswith(PHYSICAL_ONLY):
                prefix = next(prefix for prefix in PHYSICAL_ONLY if master.getName().startswith(prefix))
                left_out[prefix] = left_out.get(prefix, 0) + 1
                continue
            counted += area(inst)
        print(f"{'groups':<16} {len(self.groups)}")
        for master in sorted(masters):
            print(f"{'cells':<16} {master:<24} {masters[master]:>6}")
        print(f"{'cells':<16} {'all spares':<24} {len(self.spares):>6}")
        print(f"{'spare area':<16} {spare_area:.2f} um2")
        print(f"{'cell area':<16} {counted:.2f} um2 of placed standard cells, macros and "
              + ", ".join(f"{count} {prefix}*" for prefix, count in sorted(left_out.items()))
              + " left out")
        print(f"{'spare share':<16} {100.0 * spare_area / max(counted, 1e-9):.2f}% of that area")


def main():
    args = options()
    check = SpareCheck(read_layout(args.lef, args.def_file), args.used)
    base = None
    if args.base:
        base = SpareCheck(read_layout(args.lef, args.base), args.used)

    check.group_count(args.groups)
    check.contents()
    check.tie_nets()
    check.open_outputs()
    check.scan()
    if base is not None:
        check.against_base(base)
    if args.used:
        check.used_cells()

    failed = 0
    for name, faults, figure in check.results:
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict:<5} {name:<15} {figure}")
        for fault in faults[:10]:
            print(f"      {fault}")
        if len(faults) > 10:
            print(f"      and {len(faults) - 10} more")
        failed += bool(faults)
    check.used_connections()
    check.figures()
    print(f"{args.level}: {len(check.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
