#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

--def is the layout after global placement, where utilization is measured;
--placed is the legal placement after repair, where scan is traced.
Exits 1 and names each failure when one target is missed.
"""
import argparse
import fnmatch
import re
import sys

from layout_files import placed_box, placed_shape, read_def, read_lef, read_lef_vias, read_macro_pins, read_settings
from utilization import figures

# DEF names of the orientations that the settings give as in Tcl
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^INV")


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL: {message}")


def layer_number(name):
    return int(name.lstrip("M"))


def top_of(layers):
    return max(layer_number(part) for part in re.split(r"[-\s]+", layers) if part)


def check_layers(check, settings, design):
    top = layer_number(settings.get("TOP_LAYER", "M5"))
    check.expect(top <= 5, f"top routing layer M{top} is above M5")
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS", "PIN_LAYER"):
        if key in settings:
            check.expect(top_of(settings[key]) <= top, f"{key} = {settings[key]} reaches above M{top}")
    for net, layers in list(design.net_layers.items()) + list(design.special_layers.items()):
        high = [layer for layer in layers if layer_number(layer) > top]
        check.expect(not high, f"net {net} has wires on {', '.join(sorted(high))}")


def check_utilization(check, settings, design, macros, reports, target=None, start=None, ceiling=None):
    result = figures(design, macros, start)
    utilization = result["utilization_pct"]
    if ceiling is not None:
        # A fixed outline: utilization follows from the cells and has a ceiling.
        print(f"utilization at global placement {utilization:.2f}% (at most {ceiling:.0f}%)")
        check.expect(utilization <= ceiling, f"utilization {utilization:.2f}% is above {ceiling:.0f}%")
    else:
        target = float(settings["CORE_UTILIZATION"]) if target is None else target
        print(f"utilization at global placement {utilization:.2f}% (target {target:.0f}% +-1)")
        check.expect(abs(utilization - target) <= 1.0,
                     f"utilization {utilization:.2f}% is not within 1 of {target:.0f}%")
    if reports:
        with open(f"{reports}/utilization_gplace.rpt", "w") as stream:
            for key, value in result.items():
                stream.write(f"{key} {value:.2f}\n" if isinstance(value, float) else f"{key} {value}\n")


def check_macros(check, settings, design, macros):
    units = design.units
    die = design.die
    blocks = sorted((c for c in design.components.values() if macros[c.master].kind.startswith("BLOCK")),
                    key=lambda c: c.x)
    wanted = settings.get("MACRO_ORIENTATIONS", "").split()
    check.expect(len(blocks) == len(wanted), f"{len(blocks)} macros, {len(wanted)} planned")
    halo_x = round(float(settings.get("MACRO_HALO_X", "0")) * units)
    halo_y = round(float(settings.get("MACRO_HALO_Y", "0")) * units)
    for index, block in enumerate(blocks):
        box = placed_box(block, macros, units)
        check.expect(block.status in ("FIXED", "FIRM", "PLACED"), f"macro {block.name} is not placed")
        check.expect(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                     f"macro {block.name} leaves the die")
        check.expect(box[1] == die[1], f"macro {block.name} is not flush with the south edge")
        if index == 0:
            check.expect(box[0] == die[0], f"macro {block.name} is not flush with the west edge")
        if index == len(blocks) - 1:
            check.expect(box[2] == die[2], f"macro {block.name} is not flush with the east edge")
        if index < len(wanted):
            check.expect(block.orient == ORIENTS[wanted[index]],
                         f"macro {block.name} is {block.orient}, planned {wanted[index]}")

        # Keep-out: no row within the halo, so no cell either.
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        site = macros[design.rows[0].site]
        site_width = round(site.width * units)
        site_height = round(site.height * units)
        for row in design.rows:
            row_box = (row.x, row.y, row.x + row.count_x * site_width, row.y + site_height)
            overlap = (row_box[0] < keepout[2] and keepout[0] < row_box[2]
                       and row_box[1] < keepout[3] and keepout[1] < row_box[3])
            check.expect(not overlap, f"row {row.name} reaches into the keep-out of {block.name}")


def check_sram_grid(check, settings, design, macros, lefs):
    """No M5 strap or M4 to M5 via in an SRAM's pin-access zone, and every supply bar on a via.

    The zone runs along the SRAM edge that carries its signal pins,
    SRAM_PIN_ZONE um into the SRAM and MACRO_HALO_X um out of it, over the
    SRAM's height and its halo.
    """
    if "SRAM_PIN_ZONE" not in settings:
        return
    units = design.units
    zone_in = round(float(settings["SRAM_PIN_ZONE"]) * units)
    zone_out = round(float(settings["MACRO_HALO_X"]) * units)
    halo_y = round(float(settings.get("MACRO_HALO_Y", "0")) * units)
    lef_vias = {name: [(layer, tuple(round(v * units) for v in box)) for layer, box in shapes]
                for name, shapes in read_lef_vias(lefs).items()}
    vias = {**lef_vias, **design.via_defs}
    blocks = [c for c in design.components.values() if macros[c.master].kind.startswith("BLOCK")]
    check.expect(bool(blocks), "no SRAM in the design, so the grid's zones cannot be checked")
    wires = [(net, box) for net, layer, box in design.special_wires if layer == "M5"]
    check.expect(bool(wires), "no M5 strap in the supply nets")

    # Each M4 to M5 via as placed: its net, its M4 and M5 boxes and its cuts.
    placed_vias = []
    for net, name, x, y in design.special_vias:
        shapes = vias.get(name)
        check.expect(shapes is not None, f"via {name} of {net} is defined in neither the DEF nor the LEFs")
        if not shapes or not any(layer == "V4" for layer, _ in shapes):
            continue
        moved = {}
        for layer, (x0, y0, x1, y1) in shapes:
            moved.setdefault(layer, []).append((x + x0, y + y0, x + x1, y + y1))
        placed_vias.append((net, name, moved))
    check.expect(bool(placed_vias), "no M4 to M5 via in the supply nets")

    def overlaps(box, low, high, bottom, top):
        return box[0] < high and box[2] > low and box[1] < top and box[3] > bottom

    for block in sorted(blocks, key=lambda c: c.name):
        pins = read_macro_pins(lefs, block.master)
        box = placed_box(block, macros, units)
        signal = [placed_shape(block, macros, units, rect) for use, shapes in pins.values()
                  if use not in ("POWER", "GROUND") for _, rect in shapes]
        check.expect(bool(signal), f"{block.master} has no signal pins in the LEFs")
        if not signal:
            continue
        if min(r[0] for r in signal) == box[0]:
            edge, low, high = box[0], box[0] - zone_out, box[0] + zone_in
        elif max(r[2] for r in signal) == box[2]:
            edge, low, high = box[2], box[2] - zone_in, box[2] + zone_out
        else:
            check.expect(False, f"the signal pins of {block.name} lie on neither side edge")
            continue
        bottom, top = box[1] - halo_y, box[3] + halo_y
        span = f"{low / units:.3f} to {high / units:.3f} um"
        for net, wire in wires:
            check.expect(not overlaps(wire, low, high, bottom, top),
                         f"{net} strap at x = {wire[0] / units:.3f} to {wire[2] / units:.3f} um lies in the "
                         f"pin-access zone of {block.name} ({span})")
        inside = 0
        for net, name, moved in placed_vias:
            metal = moved.get("M4", []) + moved.get("M5", [])
            if any(overlaps(shape, low, high, bottom, top) for shape in metal):
                inside += 1
        check.expect(inside == 0, f"{inside} M4 to M5 vias lie in the pin-access zone of {block.name} ({span})")
        gaps = [min(abs(w[0] - edge), abs(w[2] - edge)) for _, w in wires if overlaps(w, w[0], w[2], bottom, top)]
        print(f"{block.name}: pin edge at x = {edge / units:.3f} um, zone {span}, "
              f"nearest strap edge {min(gaps) / units:.3f} um away" if gaps else f"{block.name}: no strap")

        # Every supply bar of the SRAM has a via of its own net.
        bars = 0
        fewest = None
        for pin, (use, shapes) in pins.items():
            if use not in ("POWER", "GROUND"):
                continue
            for layer, rect in shapes:
                if layer != "M4":
                    continue
                bar = placed_shape(block, macros, units, rect)
                bars += 1
                joined = sum(1 for net, name, moved in placed_vias if net == pin and any(
                    bar[0] <= c[0] and c[2] <= bar[2] and bar[1] <= c[1] and c[3] <= bar[3]
                    for c in moved["V4"]))
                check.expect(joined > 0, f"{pin} bar of {block.name} at y = {bar[1] / units:.3f} um has no via")
                fewest = joined if fewest is None else min(fewest, joined)
        check.expect(bars > 0, f"{block.master} has no M4 supply bars in the LEFs")
        print(f"{block.name}: {bars} supply bars, each on at least {fewest} vias of its net")


def check_pins(check, settings, design):
    edge = settings.get("PIN_EDGE", "north")
    layer = settings.get("PIN_LAYER", "M5")
    die = design.die
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            check.expect(set(pin.layers) <= {layer}, f"supply pin {pin.name} is not on {layer}")
            continue
        check.expect(pin.layers and set(pin.layers) <= {"M4", "M5"},
                     f"pin {pin.name} is on {pin.layers}, not M4 or M5")
        check.expect(bool(pin.boxes), f"pin {pin.name} is not placed")
        for box in pin.boxes:
            top = pin.y + max(box[1], box[3])
            if edge == "north":
                check.expect(top == die[3], f"pin {pin.name} is not on the north edge")


def trace(design, net, pins_on_net):
    """Scan pins reached from a net through buffers and inverters: (inst, pin) or ('PIN', port)."""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                if design.pins[pin].direction == "OUTPUT":
                    found.append(("PIN", pin))
                continue
            master = design.components[inst].master
            if (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                queue.extend(pins_on_net.get((inst, "Y"), []))
            elif pin in ("SI", "SE"):
                found.append((inst, pin))
    return found


def check_scan(check, settings, design):
    chains = int(settings.get("SCAN_CHAINS", "0"))
    scan_in = settings.get("SCAN_IN", "scan_in")
    scan_out = settings.get("SCAN_OUT", "scan_out")
    enable = settings.get("SCAN_ENABLE", "scan_en")
    fanout = int(settings.get("SCAN_FANOUT", "32"))
    no_end = settings.get("SCAN_NO_END", "")

    nets_of_pin = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            nets_of_pin.setdefault((inst, pin), []).append(net)
    port_net = {name: pin.net for name, pin in design.pins.items()}
    flops = {name for name, c in design.components.items() if c.master.startswith("SDFH")}
    check.expect(bool(flops), "no scan flops")
    unswapped = [name for name, c in design.components.items() if re.match(r"DFF", c.master)]
    check.expect(not unswapped, f"{len(unswapped)} flops are not scan flops, first {unswapped[:1]}")

    on_chain = set()
    for chain in range(chains):
        start = port_net.get(f"{scan_in}[{chain}]")
        check.expect(start is not None, f"no port {scan_in}[{chain}]")
        if start is None:
            continue
        length = 0
        current = start
        last = None
        while True:
            end = ("PIN", f"{scan_out}[{chain}]")
            sinks = [s for s in trace(design, current, nets_of_pin) if s[1] == "SI" or s == end]
            if len(sinks) != 1:
                check.expect(False, f"chain {chain} forks or stops after {length} flops: {sinks[:3]}")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                check.expect(pin == f"{scan_out}[{chain}]", f"chain {chain} ends on port {pin}")
                break
            check.expect(inst not in on_chain, f"flop {inst} is on two chains or a loop")
            if inst in on_chain:
                break
            on_chain.add(inst)
            length += 1
            last = inst
            current = nets_of_pin.get((inst, "QN"), [None])[0]
        print(f"chain {chain}: {length} flops")
        if no_end and last:
            check.expect(not fnmatch.fnmatchcase(last, no_end), f"chain {chain} ends on {last}")
    check.expect(on_chain == flops, f"{len(flops - on_chain)} scan flops are on no chain")

    enable_net = port_net.get(enable)
    loads = [p for p in design.nets.get(enable_net, []) if p[0] != "PIN"]
    check.expect(0 < len(loads) <= fanout,
                 f"{enable} drives {len(loads)} loads directly (limit {fanout}), so it has no buffer tree")
    reached = {inst for inst, pin in trace(design, enable_net, nets_of_pin) if pin == "SE"}
    check.expect(flops <= reached, f"{len(flops - reached)} scan enables are not reached from {enable}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reports")
    parser.add_argument("--utilization", type=float, help="target in place of CORE_UTILIZATION")
    parser.add_argument("--cells-of", help="count the standard cells of this DEF, as utilization.py does")
    parser.add_argument("--max-utilization", type=float,
                        help="for a fixed outline: a ceiling in place of the target")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef(args.lef)
    check = Check()
    # Each part runs even when another could not: a part that stops is a failure.
    try:
        global_placement = read_def(args.def_file)
        placed = read_def(args.placed)
        start = read_def(args.cells_of) if args.cells_of else None
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.expect(False, f"the check could not read its inputs: {error!r}")
    else:
        parts = [
            ("layers", lambda: check_layers(check, settings, placed)),
            ("utilization", lambda: check_utilization(check, settings, global_placement, macros, args.reports,
                                                      args.utilization, start, args.max_utilization)),
            ("macros", lambda: check_macros(check, settings, placed, macros)),
            ("grid", lambda: check_sram_grid(check, settings, placed, macros, args.lef)),
            ("pins", lambda: check_pins(check, settings, placed)),
            ("scan", lambda: check_scan(check, settings, placed)),
        ]
        for name, part in parts:
            try:
                part()
            except (OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
                check.expect(False, f"the {name} check could not run: {error!r}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
