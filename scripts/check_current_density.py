#!/usr/bin/env python3
# ============================================================================
# check_current_density.py
# Grid current density against the technology limits
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
EPSILON_UM = 0.0005

# Dumps every special wire and via of the nets in microns, one shape a line.
GEOMETRY_TCL = r"""
read_db $::env(GEOMETRY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(GEOMETRY_OUT) w]
puts $channel "dbu $dbu"
proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}
foreach name $::env(GEOMETRY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $channel "missing $name"
    continue
  }
  # Supply pins of macros carry grid current too. Their shapes are taken
  # through the instance's orientation and origin, for the orientations in
  # which the macros stand.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set orient [$inst getOrient]
    switch $orient {
      R0   { set sx 1;  set sy 1 }
      MX   { set sx 1;  set sy -1 }
      MY   { set sx -1; set sy 1 }
      R180 { set sx -1; set sy -1 }
      default {
        puts $channel "badmacro $name [$inst getName] $orient"
        continue
      }
    }
    lassign [$inst getOrigin] origin_x origin_y
    set extent {Inf Inf -Inf -Inf}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set x1 [expr {$origin_x + $sx * [$box xMin]}]
        set x2 [expr {$origin_x + $sx * [$box xMax]}]
        set y1 [expr {$origin_y + $sy * [$box yMin]}]
        set y2 [expr {$origin_y + $sy * [$box yMax]}]
        lassign [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] x1 y1 x2 y2
        lassign $extent ex1 ey1 ex2 ey2
        set extent [list [expr {min($ex1, $x1)}] [expr {min($ey1, $y1)}] [expr {max($ex2, $x2)}] [expr {max($ey2, $y2)}]]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        puts $channel "wire $name [$layer getName] [um $x1] [um $y1] [um $x2] [um $y2]"
      }
    }

    # The mapped shapes must span the pin's own box in the design.
    set pin_box [$iterm getBBox]
    if {$extent ne [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]} {
      puts $channel "badmacro $name [$inst getName] $orient"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      if {![$box isVia]} {
        puts $channel "wire $name [[$box getTechLayer] getName] $corners"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        }
      }
      if {[dict size $cuts] != 1} {
        puts $channel "badvia $name [$via getName] $corners"
        continue
      }
      dict for {layer count} $cuts {
        puts $channel "via $name $layer $count $corners"
      }
    }
  }
}
close $channel
"""


class CheckError(Exception):
    pass


# ---- Technology limits -----------------------------------------------------
def read_limits(lef_path):
    """Layer order, types and DC limits (mA/um for wires, mA per cut)."""
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    layers = []
    kinds = {}
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind:
            raise CheckError(f"technology LEF layer {name} has no TYPE")
        layers.append(name)
        kinds[name] = kind.group(1)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not density:
            continue
        value = density.group(1).split()
        # A width or cut-area table would need its own lookup, which this
        # kit's LEF does not use, so it stops the check instead.
        if len(value) != 1 or not re.fullmatch(r"[0-9.eE+-]+", value[0]):
            raise CheckError(f"layer {name}: DCCURRENTDENSITY form '{density.group(1).strip()}' is not read")
        limits[name] = float(value[0])
    if not layers:
        raise CheckError(f"no layers found in {lef_path}")
    return layers, kinds, limits


def cut_between(layers, kinds, lower, upper):
    try:
        first, last = sorted((layers.index(lower), layers.index(upper)))
    except ValueError:
        raise CheckError(f"layer {lower} or {upper} is not in the technology LEF")
    cuts = [name for name in layers[first + 1:last] if kinds[name] == "CUT"]
    routing = [name for name in layers[first + 1:last] if kinds[name] == "ROUTING"]
    if len(cuts) != 1 or routing:
        raise CheckError(f"{lower} and {upper} are not adjacent routing layers")
    return cuts[0]


# ---- Grid geometry ---------------------------------------------------------
def bins(x0, y0, x1, y1):
    for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
        for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
            yield i, j


class Geometry:
    def __init__(self):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))

    def add_wire(self, net, layer, box):
        for key in bins(*box):
            self.wires[(net, layer)][key].append(box)

    def add_via(self, net, cut, count, box):
        via = (box, count)
        for key in bins(*box):
            self.vias[(net, cut)][key].append(via)

    def narrowest(self, net, layer):
        widths = [min(box[2] - box[0], box[3] - box[1])
                  for boxes in self.wires[(net, layer)].values() for box in boxes]
        return min(widths) if widths else None

    def layers(self, net):
        return {layer for (wire_net, layer) in self.wires if wire_net == net}

    def wires_at(self, net, layer, x, y):
        key = (int(x // BIN_UM), int(y // BIN_UM))
        return [box for box in self.wires[(net, layer)].get(key, [])
                if box[0] - EPSILON_UM <= x <= box[2] + EPSILON_UM
                and box[1] - EPSILON_UM <= y <= box[3] + EPSILON_UM]

    def vias_within(self, net, cut, x0, y0, x1, y1):
        low_x, high_x = min(x0, x1), max(x0, x1)
        low_y, high_y = min(y0, y1), max(y0, y1)
        found = {}
        for key in bins(low_x, low_y, high_x, high_y):
            for via in self.vias[(net, cut)].get(key, []):
                box = via[0]
                if box[0] <= high_x and low_x <= box[2] and box[1] <= high_y and low_y <= box[3]:
                    found[box] = via[1]
        return list(found.items())

    def vias_at(self, net, cut, x, y):
        key = (int(x // BIN_UM), int(y // BIN_UM))
        return [via for via in self.vias[(net, cut)].get(key, [])
                if via[0][0] - EPSILON_UM <= x <= via[0][2] + EPSILON_UM
                and via[0][1] - EPSILON_UM <= y <= via[0][3] + EPSILON_UM]


def read_geometry(odb_path, nets, work_dir, openroad):
    if not os.path.isfile(odb_path):
        raise CheckError(f"cannot read the database {odb_path}")
    script = os.path.join(work_dir, "grid_geometry.tcl")
    output = os.path.join(work_dir, "grid_geometry.txt")
    with open(script, "w") as handle:
        handle.write(GEOMETRY_TCL)
    environment = dict(os.environ, GEOMETRY_ODB=odb_path, GEOMETRY_OUT=output,
                       GEOMETRY_NETS=" ".join(nets))
    try:
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                             env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not dump the grid: {error}")
    if run.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"openroad did not dump the grid (exit {run.returncode}):\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    geometry = Geometry()
    counts = defaultdict(int)
    with open(output) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[0] == "dbu" and len(fields) == 2:
                continue
            if fields[0] == "missing":
                raise CheckError(f"net {fields[1]} is not in {odb_path}")
            if fields[0] == "badvia":
                raise CheckError(f"via {fields[2]} of {fields[1]} has no single cut layer")
            if fields[0] == "badmacro":
                raise CheckError(f"the supply pins of macro {fields[2]} on {fields[1]} in {fields[3]} do not map onto the design")
            if fields[0] == "wire" and len(fields) == 7:
                geometry.add_wire(fields[1], fields[2], tuple(map(float, fields[3:7])))
                counts[(fields[1], fields[2])] += 1
                continue
            if fields[0] == "via" and len(fields) == 8:
                geometry.add_via(fields[1], fields[2], int(fields[3]), tuple(map(float, fields[4:8])))
                counts[(fields[1], fields[2])] += 1
                continue
            raise CheckError(f"{output}:{number}: unparsed line '{line.strip()}'")
    return geometry, counts


# Every shape that holds the segment spans its line, so together they give
# one stretch of metal across it.
def segment_width(boxes, horizontal):
    if horizontal:
        return max(box[3] for box in boxes) - min(box[1] for box in boxes)
    return max(box[2] for box in boxes) - min(box[0] for box in boxes)


# ---- Currents --------------------------------------------------------------
class Tally:
    """Worst ratio and count over the limit, per net and row of the report."""

    def __init__(self, limits):
        self.limits = limits
        self.worst = {}
        self.over = defaultdict(int)
        self.unmatched = []

    def add(self, net, row, layer, density, current, detail, where):
        if layer not in self.limits:
            raise CheckError(f"{where}: layer {layer} has no DCCURRENTDENSITY in the technology LEF")
        ratio = density / self.limits[layer]
        key = (net, row)
        if key not in self.worst or ratio > self.worst[key][0]:
            self.worst[key] = (ratio, layer, density, current, detail, where)
        if ratio > 1.0:
            self.over[key] += 1


def check_net(path, net, geometry, layers, kinds, tally):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    rows = 0
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: header {header} is not the known one {HEADER}")
        for number, row in enumerate(reader, 2):
            where = f"{path}:{number}"
            if len(row) != len(HEADER):
                raise CheckError(f"{where}: unparsed line {row}")
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{where}: unparsed line {row}")
            rows += 1
            span = f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"

            # Vias
            if layer0 != layer1:
                cut = cut_between(layers, kinds, layer0, layer1)
                found = {}
                for x, y in ((x0, y0), (x1, y1)):
                    for box, count in geometry.vias_at(net, cut, x, y):
                        found[box] = count
                # The analysis puts some nodes of a stacked via off its cut,
                # at the neighbouring via's height or the strap's edge. The
                # via that the segment's span crosses is then taken.
                if not found:
                    found = dict(geometry.vias_within(net, cut, x0, y0, x1, y1))
                if not found:
                    tally.unmatched.append(f"{where}: no {net} via on {cut} at {span}")
                    continue
                cuts = sum(found.values())
                tally.add(net, cut, cut, current * 1000.0 / cuts, current, f"{cuts} cuts at {span}", where)
                continue

            # Straight wire between grid points
            horizontal = abs(y0 - y1) < EPSILON_UM
            vertical = abs(x0 - x1) < EPSILON_UM
            on_grid = all(geometry.wires_at(net, layer0, x, y) for x, y in ((x0, y0), (x1, y1)))
            if on_grid and horizontal != vertical:
                boxes = [box for box in geometry.wires_at(net, layer0, x0, y0)
                         if box in geometry.wires_at(net, layer0, x1, y1)]
                if not boxes:
                    tally.unmatched.append(f"{where}: no {net} shape on {layer0} holds {span}")
                    continue
                width = segment_width(boxes, horizontal)
                tally.add(net, layer0, layer0, current * 1000.0 / width, current,
                          f"{width:.3f} um wide, {span}", where)
                continue

            # A cell pin joins the grid by links that are often slanted or
            # end off the rail, and rail current also runs through the pin's
            # own metal beside the rail. The pin's width is not in the
            # database's grid, so these links are held to the narrowest
            # grid wire of their layer.
            width = geometry.narrowest(net, layer0)
            if width is None:
                tally.unmatched.append(f"{where}: {net} has no grid wire on {layer0}")
                continue
            tally.add(net, f"{layer0} pins", layer0, current * 1000.0 / width, current,
                      f"taken {width:.3f} um wide, {span}", where)
    if rows == 0:
        raise CheckError(f"{path} holds no segment")
    if not any(key[0] == net and key[1] in geometry.layers(net) for key in tally.worst):
        raise CheckError(f"{path}: no segment lies on a grid wire of {net}, so the database is not the one analysed")
    return rows


# ---- Main ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Grid DC current density against the technology LEF's limits.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files (amperes); the net is the name up to the first dot")
    parser.add_argument("--odb", required=True, help="database whose grid carried the currents")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    try:
        layers, kinds, limits = read_limits(arguments.lef)
        nets = [os.path.basename(path).split(".")[0] for path in arguments.currents]
        report_dir = os.path.dirname(os.path.abspath(arguments.report))
        os.makedirs(report_dir, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=report_dir) as work_dir:
            geometry, shapes = read_geometry(arguments.odb, nets, work_dir, arguments.openroad)
        tally = Tally(limits)
        rows = {}
        for path, net in zip(arguments.currents, nets):
            rows[net] = check_net(path, net, geometry, layers, kinds, tally)
    except CheckError as error:
        print(f"check_current_density: FAIL: {error}", file=sys.stderr)
        return 1

    lines = ["Grid current density report, generated by scripts/check_current_density.py", ""]
    lines.append(f"{'database':<12} {arguments.odb}")
    lines.append(f"{'technology':<12} {arguments.lef}")
    for path, net in zip(arguments.currents, nets):
        lines.append(f"{'currents':<12} {path} ({net}, {rows[net]} segments)")
    lines.append("")
    lines.append("Limits are the LEF's DCCURRENTDENSITY AVERAGE: mA per um of width on metal, mA per cut on vias.")
    lines.append("")
    lines.append(f"{'net':<6} {'layer':<12} {'limit':>7} {'worst':>9} {'ratio':>7} {'over':>6}  where")
    failures = []
    for key in sorted(tally.worst):
        net, row = key
        ratio, layer, density, current, detail, where = tally.worst[key]
        count = tally.over[key]
        lines.append(f"{net:<6} {row:<12} {tally.limits[layer]:7.2f} {density:9.4f} {ratio:7.3f} {count:6d}  "
                     f"{current * 1000:.4f} mA, {detail}, {where}")
        if count:
            failures.append(f"{net} {row}: {count} segment(s) over the limit, worst {ratio:.2f} times "
                            f"({density:.3f} against {tally.limits[layer]:.2f})")
    if tally.unmatched:
        failures.append(f"{len(tally.unmatched)} segment(s) match no shape or via of the database")
        failures.extend(tally.unmatched[:10])
    for net in nets:
        missing = sorted(layer for (shape_net, layer) in shapes
                         if shape_net == net and (net, layer) not in tally.worst)
        if missing:
            lines.append("")
            lines.append(f"{net}: grid layers that carried no segment in the currents: {', '.join(missing)}")
    lines.append("")
    lines.append("Failures:")
    lines.extend(failures or ["none"])
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if failures:
        print(f"check_current_density: FAIL: {len(failures)} problem(s), see {arguments.report}", file=sys.stderr)
        for failure in failures[:20]:
            print(f"  {failure}", file=sys.stderr)
        return 1
    print(f"check_current_density: PASS: {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
