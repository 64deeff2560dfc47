# Abstract of the routed block

import argparse
import re
import sys

import odb


def say(text):
    print(f"abstract: {text}", flush=True)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def overlaps(box, area):
    return box.xMax() > area[0] and box.yMax() > area[1] and box.xMin() < area[2] and box.yMin() < area[3]


def inside(box, other):
    return (box.xMin() >= other.xMin() and box.yMin() >= other.yMin() and
            box.xMax() <= other.xMax() and box.yMax() <= other.yMax())


class Abstract:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        say(f"read {path}: block {self.block.getName()}, die {self.um(self.die.dx())} x {self.um(self.die.dy())} um, "
            f"{len(self.block.getInsts())} instances, {len(self.block.getBTerms())} ports")

    def um(self, value):
        return round(value / self.dbu, 4)

    def x(self, value):
        return f"{self.um(value - self.die.xMin()):g}"

    def y(self, value):
        return f"{self.um(value - self.die.yMin()):g}"

    def rect(self, box):
        return f"RECT {self.x(box.xMin())} {self.y(box.yMin())} {self.x(box.xMax())} {self.y(box.yMax())} ;"

    def find_keepout(self):
        """Return the box that the floorplan obstructs at the north-east corner of the die."""
        boxes = {}
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            if box.xMax() >= self.die.xMax() and box.yMax() >= self.die.yMax():
                boxes.setdefault((box.xMin(), box.yMin(), box.xMax(), box.yMax()), []).append(box.getTechLayer().getName())
        if len(boxes) != 1:
            raise RuntimeError(f"expected one keep-out obstruction box at the north-east corner, found {len(boxes)}")
        (area, layers), = boxes.items()
        area = (area[0], area[1], min(area[2], self.die.xMax()), min(area[3], self.die.yMax()))
        say(f"keep-out ({self.um(area[0])}, {self.um(area[1])}) to ({self.um(area[2])}, {self.um(area[3])}) um, "
            f"{self.um(area[2] - area[0])} x {self.um(area[3] - area[1])} um, obstructed in the floorplan on {', '.join(layers)}")
        return area

    def via_layers(self, via):
        return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}

    def occupied_layers(self):
        """Return the names of every layer that a cell, macro, grid shape, wire or pin of the block uses."""
        used = set()
        masters = {inst.getMaster() for inst in self.block.getInsts()}
        for master in masters:
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None:
                            used.add(box.getTechLayer().getName())
            for box in master.getObstructions():
                if box.getTechLayer() is not None:
                    used.add(box.getTechLayer().getName())
        say(f"{len(masters)} masters use {len(used)} layers")

        # Add grid shapes and pins
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        used |= self.via_layers(via)
                    else:
                        used.add(box.getTechLayer().getName())
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    used.add(box.getTechLayer().getName())

        # Add signal wires and their vias
        decoder = odb.dbWireDecoder()
        shapes = 0
        for net in self.block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                shapes += 1
                if opcode == odb.dbWireDecoder.TECH_VIA:
                    used |= self.via_layers(decoder.getTechVia())
                elif opcode == odb.dbWireDecoder.VIA:
                    used |= self.via_layers(decoder.getVia())
                elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                                odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                    used.add(decoder.getLayer().getName())
        say(f"{shapes} wire items read")

        # Keep the technology's order
        ordered = [layer.getName() for layer in self.tech.getLayers() if layer.getName() in used]
        unknown = used - set(ordered)
        if unknown:
            raise RuntimeError(f"layers not in the technology: {', '.join(sorted(unknown))}")
        return ordered

    def check_keepout_free(self, area):
        """Refuse to describe the keep-out as free when the layout puts something there."""
        problems = []
        for inst in self.block.getInsts():
            if overlaps(inst.getBBox(), area):
                problems.append(f"instance {inst.getName()}")
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if overlaps(box, area):
                        problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if overlaps(box, area):
                        problems.append(f"{net.getName()} grid shape")
        for problem in problems[:10]:
            say(f"ERROR: {problem} inside the keep-out")
        if problems:
            raise RuntimeError(f"{len(problems)} objects inside the keep-out")
        say("no instance, pin or grid shape inside the keep-out")

    def pin_lines(self, bterm):
        lines = [f"  PIN {bterm.getName()}",
                 f"    DIRECTION {bterm.getIoType()} ;",
                 f"    USE {bterm.getSigType()} ;"]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]

        # Drop a box that lies within another on its layer, so that each feed point is one port
        kept = []
        for box in sorted(boxes, key=lambda box: -box.getDX() * box.getDY()):
            layer = box.getTechLayer().getName()
            if not any(other.getTechLayer().getName() == layer and inside(box, other) for other in kept):
                kept.append(box)
        for box in sorted(kept, key=lambda box: (box.getTechLayer().getName(), box.xMin(), box.yMin())):
            lines += ["    PORT",
                      f"      LAYER {box.getTechLayer().getName()} ;",
                      f"        {self.rect(box)}",
                      "    END"]
        lines.append(f"  END {bterm.getName()}")
        return lines, len(kept)

    def write(self, path):
        area = self.find_keepout()
        self.check_keepout_free(area)
        layers = self.occupied_layers()
        say(f"obstruct {len(layers)} layers: {' '.join(layers)}")

        name = self.block.getName()
        width = self.um(self.die.dx())
        height = self.um(self.die.dy())
        lines = ["VERSION 5.8 ;",
                 'BUSBITCHARS "[]" ;',
                 'DIVIDERCHAR "/" ;',
                 "UNITS",
                 f"  DATABASE MICRONS {self.dbu} ;",
                 "END UNITS",
                 "",
                 f"MACRO {name}",
                 "  CLASS BLOCK ;",
                 "  ORIGIN 0 0 ;",
                 f"  FOREIGN {name} 0 0 ;",
                 f"  SIZE {width:g} BY {height:g} ;"]

        # Write signal pins, then the supply pins
        counts = {}
        bterms = sorted(self.block.getBTerms(), key=lambda bterm: natural(bterm.getName()))
        supplies = [bterm for bterm in bterms if bterm.getSigType() in ("POWER", "GROUND")]
        signals = [bterm for bterm in bterms if bterm not in supplies]
        for bterm in signals + supplies:
            pin, ports = self.pin_lines(bterm)
            if ports == 0:
                raise RuntimeError(f"port {bterm.getName()} has no pin shape")
            lines += pin
            counts[bterm.getName()] = ports
        for bterm in supplies:
            say(f"{bterm.getName()}: USE {bterm.getSigType()}, {counts[bterm.getName()]} feed points")
        if {bterm.getSigType() for bterm in supplies} != {"POWER", "GROUND"}:
            raise RuntimeError("the block needs a POWER and a GROUND port")

        # Obstruct each layer over the outline, less the keep-out
        # Two rectangles per layer, west of the keep-out and south of it, cover
        # the rest of the outline, so the keep-out is free on every layer.
        west = odb.Rect(self.die.xMin(), self.die.yMin(), area[0], self.die.yMax())
        south = odb.Rect(area[0], self.die.yMin(), self.die.xMax(), area[1])
        keepout = f"{self.x(area[0])} {self.y(area[1])} {self.x(area[2])} {self.y(area[3])}"
        lines += [f"  # Keep-out {keepout}: no obstruction and no pin on any layer, reserved for the eFuse bank",
                  "  OBS"]
        for layer in layers:
            lines += [f"    LAYER {layer} ;",
                      f"      {self.rect(west)}",
                      f"      {self.rect(south)}"]
        lines += ["  END",
                  f"END {name}",
                  "",
                  "END LIBRARY"]
        with open(path, "w") as lef:
            lef.write("\n".join(lines) + "\n")
        say(f"wrote {path}: {len(signals)} signal pins, {len(supplies)} supply pins, "
            f"obstructions on {len(layers)} layers, keep-out {keepout} free")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="LEF to write")
    args = parser.parse_args()
    Abstract(args.db).write(args.out)
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        say(f"ERROR: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
