"""Usage: openroad -python -exit scripts/check_floorplan.py PLACED.def SETTINGS.tcl [SWAPPED.def]

The starting utilization is measured on SWAPPED.def, the netlist right after the scan swap, before
placement adds buffers. Without it the placed cells are counted.
"""

import fnmatch
import subprocess
import sys

from openroad import Design, Tech

ORIENTATIONS = ("R0", "MX")


class Checker:
    def __init__(self):
        self.results = []

    def expect(self, name, condition, detail):
        self.results.append((name, bool(condition), detail))

    def report(self):
        failed = 0
        for name, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
            failed += not passed
        print(f"check_floorplan: {len(self.results) - failed} passed, {failed} failed")
        return 1 if failed else 0


class Settings:
    def __init__(self, design, path):
        self.design = design
        design.evalTclString(f"source {{{path}}}")

    def value(self, name):
        return self.design.evalTclString(f"set ::{name}")

    def number(self, name):
        return float(self.value(name))

    def words(self, expression):
        text = self.design.evalTclString(f"join {expression} \\n")
        return [word for word in text.split("\n") if word]

    def pairs(self, name):
        keys = self.words(f"[dict keys ${name}]")
        return {key: self.words(f"[dict get ${name} {{{key}}}]") for key in keys}


def load(design, tech, settings, def_path):
    tech.readLef(settings.value("tech_lef"))
    tech.readLef(settings.value("cell_lef"))
    for lef in settings.words("$sram_lefs"):
        tech.readLef(lef)
    design.readDef(def_path)
    return design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_of(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def wrapper_of(name, wrappers):
    for wrapper in wrappers:
        if name.lstrip("\\").startswith(wrapper + ".") or name.startswith(wrapper + "/"):
            return wrapper
    return None


def cell_and_macro_area(block):
    cells = sum(area_of(block, inst) for inst in block.getInsts() if not inst.getMaster().isBlock())
    macros = sum(area_of(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock())
    return cells, macros


def swapped_area(def_path, settings_path):
    # One session holds one layout, so the netlist after the scan swap is measured in a session of its own.
    result = subprocess.run(["openroad", "-python", "-exit", __file__, "--area", def_path, settings_path],
                            capture_output=True, text=True, check=True)
    for line in result.stdout.splitlines():
        if line.startswith("area "):
            return tuple(float(word) for word in line.split()[1:3])
    raise RuntimeError(f"no area measured in {def_path}")


def check_utilization(check, block, settings, areas):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells, macros = areas
    padding = settings.number("hold_padding_area")
    target = settings.number("target_utilization")
    tolerance = settings.number("utilization_tolerance")
    utilization = (cells + padding + macros) / core_area
    check.expect(
        "utilization",
        abs(utilization - target) <= tolerance,
        f"{utilization:.3f} of the core ({cells:.0f} um2 cells after scan, {padding:.0f} um2 hold padding, "
        f"{macros:.0f} um2 macros), target {target:.2f} +- {tolerance:g}",
    )


def halo_boxes(block, settings):
    core = block.getCoreArea()
    pin_halo = settings.number("pin_halo") * block.getDbUnitsPerMicron()
    side_halo = settings.number("side_halo") * block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        bottom = pin_halo if orient == "R0" else side_halo
        top = pin_halo if orient == "MX" else side_halo
        left = right = side_halo
        if box.yMin() <= core.yMin():
            bottom = 0
        if box.yMax() >= core.yMax():
            top = 0
        if box.xMin() <= core.xMin():
            left = 0
        if box.xMax() >= core.xMax():
            right = 0
        boxes.append((inst.getName(), box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top))
    return boxes


def check_keepouts(check, block, settings):
    boxes = halo_boxes(block, settings)
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                inside.append(f"{inst.getName()} in the halo of {name}")
                break
    check.expect("keep-outs", not inside, f"{len(inside)} cells inside a macro halo {inside[:5]}")


def check_macros(check, block, settings):
    plan = settings.pairs("macro_plan")
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        wrapper = wrapper_of(inst.getName(), plan)
        found[wrapper] = inst
        orient = inst.getOrient()
        check.expect(
            f"orientation {inst.getName()}",
            orient in ORIENTATIONS and wrapper is not None and orient == plan[wrapper][1],
            f"{orient}, planned {plan[wrapper][1] if wrapper else 'nothing'} (R0 or MX only, never rotated)",
        )
    missing = sorted(set(plan) - set(found))
    check.expect("macros", not missing, f"{len(found)} placed, missing {missing}")

    # R0 pins face down, so an R0 macro sits in the north band or under the report channel; MX pins
    # face up from the south band.
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    for wrapper, inst in found.items():
        if wrapper is None:
            continue
        box = inst.getBBox()
        if inst.getOrient() == "R0":
            facing = box.yMin() > middle
        else:
            facing = box.yMin() <= core.yMin()
        check.expect(f"pin edge {inst.getName()}", facing, f"{inst.getOrient()} at y {microns(block, box.yMin()):.2f}")


def check_macro_places(check, block, settings):
    # the macro stage's rules, from the core edges and the sizes of the macros as placed
    plan = settings.pairs("macro_plan")
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    boxes = {}
    for inst in block.getInsts():
        wrapper = wrapper_of(inst.getName(), plan) if inst.getMaster().isBlock() else None
        if wrapper is not None:
            boxes[wrapper] = inst.getBBox()
    gap = settings.number("macro_gap") * unit
    channel = settings.number("report_channel") * unit
    east_gap = settings.number("dwell_store_east_gap") * unit
    for wrapper, box in sorted(boxes.items()):
        anchor = plan[wrapper][0]
        west = ("west edge", box.xMin(), core.xMin())
        east = ("east edge", box.xMax(), core.xMax())
        north = ("top edge", box.yMax(), core.yMax())
        south = ("bottom edge", box.yMin(), core.yMin())
        corners = {"north_west": [west, north], "north_east": [east, north],
                   "south_west": [west, south], "south_east": [east, south]}
        if anchor in corners:
            edges = corners[anchor]
        elif anchor == "north_after_cand_list" and "u_cand_list" in boxes:
            edges = [("west edge", box.xMin(), boxes["u_cand_list"].xMax() + gap), north]
        elif anchor == "below_report_channel" and "u_report_buf" in boxes:
            edges = [("top edge", box.yMax(), boxes["u_report_buf"].yMin() - channel),
                     ("east edge", box.xMax(), core.xMax() - east_gap)]
        else:
            check.expect(f"place {wrapper}", False, f"no rule for {anchor}")
            continue
        wrong = [f"{what} at {microns(block, actual):.2f}, planned {microns(block, expected):.2f}"
                 for what, actual, expected in edges if abs(actual - expected) > 0.01 * unit]
        check.expect(f"place {wrapper}", not wrong, f"{anchor}, {'; '.join(wrong) if wrong else 'as planned'}")


def edge_of(block, bterm):
    die = block.getDieArea()
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        return None
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get)


def check_pins(check, block, settings):
    sides = settings.pairs("pin_sides")
    wrong = []
    unplanned = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        planned = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not planned:
            unplanned.append(name)
            continue
        edge = edge_of(block, bterm)
        if edge != planned[0]:
            wrong.append(f"{name} on {edge}, planned {planned[0]}")
    check.expect("pin sides", not wrong and not unplanned, f"{len(wrong)} on the wrong edge {wrong[:5]}, unplanned {unplanned[:5]}")


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return ("none", None)


def clock_source(net, gate_master):
    for _ in range(64):
        if net is None:
            return None
        kind, what = driver_of(net)
        if kind == "port":
            return what
        if kind != "pin":
            return None
        inst = what.getInst()
        master = inst.getMaster().getName()
        if master == gate_master:
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def check_chains(check, block, settings):
    scan_masters = set(settings.words("$scan_masters"))
    lockup_master = settings.value("lockup_master")
    gate_master = settings.value("clock_gate_master")
    chains = int(settings.number("scan_chains"))
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_masters}
    seen = set()
    lengths = []
    problems = []
    for index in range(chains):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            problems.append(f"chain {index} has no scan_in or scan_out net")
            lengths.append(0)
            continue
        net = start.getNet()
        length = 0
        domains = []
        for _ in range(len(flops) + 2):
            if net.getName() == end.getNet().getName():
                break
            loads = [iterm for iterm in net.getITerms()
                     if (iterm.getInst().getMaster().getName() in scan_masters and iterm.getMTerm().getName() == "SCD")
                     or (iterm.getInst().getMaster().getName() == lockup_master and iterm.getMTerm().getName() == "D")]
            if len(loads) != 1:
                problems.append(f"chain {index} forks or stops at net {net.getName()} ({len(loads)} scan loads)")
                break
            inst = loads[0].getInst()
            if inst.getMaster().getName() != lockup_master:
                if inst.getName() in seen:
                    problems.append(f"chain {index} passes {inst.getName()} twice")
                    break
                seen.add(inst.getName())
                length += 1
                domains.append(clock_source(inst.findITerm("CLK").getNet(), gate_master))
            else:
                domains.append("lockup")
            net = inst.findITerm("Q").getNet()
            if net is None:
                problems.append(f"chain {index} stops at {inst.getName()}, whose output drives nothing")
                break
        lengths.append(length)
        # a change of clock inside a chain needs the lockup latch between the two parts
        for before, after in zip(domains, domains[1:]):
            if "lockup" not in (before, after) and before != after:
                problems.append(f"chain {index} changes from {before} to {after} without a lockup latch")
                break
    left_out = len(flops - seen)
    check.expect("scan chains", not problems and not left_out,
                 f"{chains} chains, {left_out} scan flops outside them, {problems[:3]}")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    check.expect("chain balance", balanced, f"lengths {lengths}")


def check_layers(check, block, settings):
    signal_top = settings.value("top_signal_layer")
    supply_top = settings.value("top_supply_layer")
    tech = block.getDataBase().getTech()
    signal_level = tech.findLayer(signal_top).getRoutingLevel()
    supply_level = tech.findLayer(supply_top).getRoutingLevel()
    low, high = settings.words("$signal_layers")
    check.expect("signal layers", tech.findLayer(high).getRoutingLevel() <= signal_level and signal_top == "Metal5",
                 f"routing {low} to {high}, top {signal_top} (Metal1 to Metal5)")
    check.expect("supply layers", supply_top == "TopMetal1", f"top supply layer {supply_top} (TopMetal1)")

    too_high = []
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        limit = supply_level if special else signal_level
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > limit:
                    too_high.append(f"{net.getName()} on {layer.getName()}")
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > limit:
                        too_high.append(f"pin {bterm.getName()} on {layer.getName()}")
    check.expect("layer use", not too_high, f"{len(too_high)} shapes above their top layer {sorted(set(too_high))[:5]}")


def main(arguments):
    if arguments[:1] == ["--area"]:
        def_path, settings_path = arguments[1:3]
        tech = Tech()
        design = Design(tech)
        block = load(design, tech, Settings(design, settings_path), def_path)
        print("area %.3f %.3f" % cell_and_macro_area(block))
        return 0
    if len(arguments) not in (2, 3):
        sys.exit("usage: check_floorplan.py PLACED.def SETTINGS.tcl [SWAPPED.def]")
    def_path, settings_path = arguments[:2]

    tech = Tech()
    design = Design(tech)
    settings = Settings(design, settings_path)
    block = load(design, tech, settings, def_path)
    areas = swapped_area(arguments[2], settings_path) if len(arguments) == 3 else cell_and_macro_area(block)

    check = Checker()
    check_utilization(check, block, settings, areas)
    check_keepouts(check, block, settings)
    check_macros(check, block, settings)
    check_macro_places(check, block, settings)
    check_pins(check, block, settings)
    check_chains(check, block, settings)
    check_layers(check, block, settings)
    return check.report()


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:
        print(f"check_floorplan: could not run: {error}")
        status = 2
    sys.exit(status)
