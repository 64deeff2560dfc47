# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

import odb

UTILIZATION_BAND = (46.0, 52.0)
KEEPOUT_WIDTH = 24.0
KEEPOUT_HEIGHT = 20.0
KEEPOUT_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
PIN_SIDES = {"xts_": "west", "dram_": "east", "cmd_": "south", "cfg_": "south", "ikey_": "north"}
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
KEY_ORIENTS = ["R0", "MY", "R0", "MY"]
CHAIN_COUNT = 16
LOCK_FLOPS = 5

# Clock gates whose test enable is the internal scan enable OR the registered
# copy of rst_por_n. The power-on clear holds them open through the test enable,
# because their functional enables already lose the gated branch's insertion
# delay. Every other gate must take the mask alone.
CLEAR_GATES = ["u_gcm.u_aes.u_state_gate.*", "u_gcm.u_ghash.u_datapath_gate.*", "u_cmd.g_beat[[]?[]].u_beat_gate.*",
               "u_key_store.g_stripe[[]?[]].u_key_gate.*", "u_lookup.u_rsp_gate.*", "u_lookup.g_buffer[[]?[]].u_buffer_gate.*",
               "u_spill_ctrl.g_spill[[]?[]].u_spill_gate.*", "u_spill_ctrl.g_fill[[]?[]].u_fill_gate.*"]

# Logic functions of the cells that synthesis may use for that OR, by pin
CELL_FUNCTIONS = {
    "INV": lambda p: not p["A"],
    "BUF": lambda p: p["A"],
    "HB1": lambda p: p["A"], "HB2": lambda p: p["A"], "HB3": lambda p: p["A"], "HB4": lambda p: p["A"],
    "AND2": lambda p: p["A"] and p["B"],
    "AND3": lambda p: p["A"] and p["B"] and p["C"],
    "OR2": lambda p: p["A"] or p["B"],
    "OR3": lambda p: p["A"] or p["B"] or p["C"],
    "NAND2": lambda p: not (p["A"] and p["B"]),
    "NAND3": lambda p: not (p["A"] and p["B"] and p["C"]),
    "NOR2": lambda p: not (p["A"] or p["B"]),
    "NOR3": lambda p: not (p["A"] or p["B"] or p["C"]),
    "XOR2": lambda p: p["A"] != p["B"],
    "XNOR2": lambda p: p["A"] == p["B"],
    "AO21": lambda p: (p["A1"] and p["A2"]) or p["B"],
    "AOI21": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
    "OA21": lambda p: (p["A1"] or p["A2"]) and p["B"],
    "OAI21": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "AO22": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
    "AOI22": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
    "OA22": lambda p: (p["A1"] or p["A2"]) and (p["B1"] or p["B2"]),
    "OAI22": lambda p: not ((p["A1"] or p["A2"]) and (p["B1"] or p["B2"])),
}


def plain(name):
    return name.replace("\\", "")


def cell_function(master_name):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+)(p\d+)?[a-z]*_ASAP7", master_name)
    return CELL_FUNCTIONS.get(match.group(1)) if match else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Check:
    def __init__(self, args):
        self.args = args
        self.failures = 0

    def report(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"check_floorplan: FAIL {name}: {summary}", flush=True)
            for problem in problems[:10]:
                print(f"check_floorplan:   {problem}", flush=True)
            if len(problems) > 10:
                print(f"check_floorplan:   and {len(problems) - 10} more", flush=True)
        else:
            print(f"check_floorplan: pass {name}: {summary}", flush=True)

    def load(self):
        for path in (self.args.db, self.args.chains, self.args.place_script):
            if not os.path.isfile(path):
                print(f"check_floorplan: ERROR: cannot read {path}", flush=True)
                sys.exit(2)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, self.args.db)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            print(f"check_floorplan: ERROR: {self.args.db} holds no block", flush=True)
            sys.exit(2)
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        print(f"check_floorplan: read {self.args.db}, {len(self.block.getInsts())} instances", flush=True)

    def um(self, value):
        return value / self.dbu

    def keepout(self):
        return (self.die.xMax() - round(KEEPOUT_WIDTH * self.dbu), self.die.yMax() - round(KEEPOUT_HEIGHT * self.dbu),
                self.die.xMax(), self.die.yMax())

    @staticmethod
    def overlaps(box, area):
        return box.xMax() > area[0] and box.yMax() > area[1] and box.xMin() < area[2] and box.yMin() < area[3]

    def check_utilization(self):
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area += master.getWidth() * master.getHeight()
        core = self.core.dx() * self.core.dy()
        percent = 100.0 * area / core
        low, high = UTILIZATION_BAND
        problems = [] if low <= percent <= high else [f"{percent:.2f}% is outside {low} to {high}%"]
        self.report("utilization", problems, f"{percent:.2f}% of {self.um(self.core.dx()):.2f} x {self.um(self.core.dy()):.2f} um "
                    f"(cells after the scan swap, taps, buffers and macros)")

    def check_keepout(self):
        area = self.keepout()
        problems = []

        # Look for cells, pins, supply shapes and signal wires
        for inst in self.block.getInsts():
            if self.overlaps(inst.getBBox(), area):
                problems.append(f"instance {plain(inst.getName())} ({inst.getMaster().getName()})")
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if self.overlaps(box, area):
                        problems.append(f"pin {plain(bterm.getName())} on {box.getTechLayer().getName()}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if self.overlaps(box, area):
                        layer = box.getTechLayer().getName() if not box.isVia() else "via"
                        problems.append(f"{net.getName()} grid shape on {layer}")
            wire = net.getWire()
            if wire is not None and self.wire_enters(wire, area):
                problems.append(f"{plain(net.getName())} has a wire in the keep-out")
        for row in self.block.getRows():
            if self.overlaps(row.getBBox(), area):
                problems.append(f"row {row.getName()}")

        # Require the blockages that keep it empty
        blocked = set()
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            if (box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]):
                blocked.add(box.getTechLayer().getName())
        for layer in KEEPOUT_LAYERS:
            if layer not in blocked:
                problems.append(f"no routing obstruction over the keep-out on {layer}")
        placement_blocked = any(
            b.getBBox().xMin() <= area[0] and b.getBBox().yMin() <= area[1] and b.getBBox().xMax() >= area[2]
            and b.getBBox().yMax() >= area[3] for b in self.block.getBlockages())
        if not placement_blocked:
            problems.append("no placement blockage over the keep-out")
        self.report("keep-out", problems, f"{KEEPOUT_WIDTH:g} x {KEEPOUT_HEIGHT:g} um at "
                    f"({self.um(area[0]):.3f}, {self.um(area[1]):.3f}), cells, rows, pins, grid and wires looked for, "
                    f"blocked on {len(blocked & set(KEEPOUT_LAYERS))} layers")

    def wire_enters(self, wire, area):
        # Walk the wire path by path and test each segment between points
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                return False
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                previous = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                x0, y0 = previous if previous else (x, y)
                segment = odb.Rect(min(x0, x), min(y0, y), max(x0, x), max(y0, y))
                if self.overlaps(segment, area):
                    return True
                previous = (x, y)

    def side_of(self, box):
        sides = []
        if box.xMin() <= self.die.xMin():
            sides.append("west")
        if box.xMax() >= self.die.xMax():
            sides.append("east")
        if box.yMin() <= self.die.yMin():
            sides.append("south")
        if box.yMax() >= self.die.yMax():
            sides.append("north")
        return sides

    def check_pins(self):
        problems = []
        counts = {}
        for bterm in self.block.getBTerms():
            name = plain(bterm.getName())
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            bpins = bterm.getBPins()
            if not bpins:
                problems.append(f"{name} is not placed")
                continue
            expected = next((side for prefix, side in PIN_SIDES.items() if name.startswith(prefix)), None)
            for bpin in bpins:
                for box in bpin.getBoxes():
                    sides = self.side_of(box)
                    layer = box.getTechLayer().getName()
                    if not sides:
                        problems.append(f"{name} is not on the die edge")
                    elif expected and expected not in sides:
                        problems.append(f"{name} is on the {'/'.join(sides)} edge, not {expected}")
                    elif layer != PIN_LAYERS[sides[0]]:
                        problems.append(f"{name} is on {layer}, not {PIN_LAYERS[sides[0]]}")
                    if sides:
                        counts[sides[0]] = counts.get(sides[0], 0) + 1
        summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
        self.report("pin sides", problems, f"prefixes on their edges ({summary})")

    def check_macros(self):
        problems = []
        keys = []
        tags = []
        grid = self.tech.getManufacturingGrid() if self.tech.hasManufacturingGrid() else 1
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            if master.getName() == "fakeram_256x128":
                keys.append(inst)
            elif master.getName() == "fakeram7_64x21":
                tags.append(inst)
            x, y = inst.getLocation()
            if x % grid or y % grid:
                problems.append(f"{plain(inst.getName())} is off the manufacturing grid")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{plain(inst.getName())} is {inst.getPlacementStatus()}, not fixed")
        if len(keys) != 4 or len(tags) != 4:
            problems.append(f"{len(keys)} key and {len(tags)} tag SRAMs, not 4 and 4")
        keys.sort(key=lambda inst: natural(plain(inst.getName())))
        lefts = [inst.getBBox().xMin() for inst in keys]
        if lefts != sorted(lefts):
            problems.append("key SRAMs are not in stripe order west to east")
        for stripe, (inst, orient) in enumerate(zip(keys, KEY_ORIENTS)):
            if inst.getOrient() != orient:
                problems.append(f"M{stripe} {plain(inst.getName())} is {inst.getOrient()}, not {orient}")
        order = " ".join(f"M{stripe} {inst.getOrient()}" for stripe, inst in enumerate(keys))
        self.report("macros", problems, f"west to east {order}")

    def clock_port(self, net, cache):
        seen = []
        while net is not None:
            if net.getName() in cache:
                port = cache[net.getName()]
                break
            seen.append(net.getName())
            if net.getBTerms():
                port = plain(net.getBTerms()[0].getName())
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                port = None
                break
            inst = drivers[0].getInst()
            cell = inst.getMaster().getName()
            source = inst.findITerm("CLK") if cell.startswith("ICG") else inst.findITerm("A")
            if not re.match(r"^(ICG|BUF|INV|HB|CKINV)", cell) or source is None:
                port = None
                break
            net = source.getNet()
        else:
            port = None
        for name in seen:
            cache[name] = port
        return port

    def scan_loads(self, net):
        # Follow a net through buffers and inverters to the SI pins it reaches
        loads = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                cell = inst.getMaster().getName()
                if cell.startswith("SDFH") and pin == "SI":
                    loads.append(inst)
                elif re.match(r"^(BUF|INV|HB)", cell) and pin == "A":
                    pending.append(inst.findITerm("Y").getNet())
                elif cell.startswith("AND2") and pin == "A":
                    pending.append(inst.findITerm("Y").getNet())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    loads.append(bterm)
        return loads

    def check_chains(self):
        problems = []
        listed = {}
        with open(self.args.chains) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                listed[int(fields[0])] = {"clock": fields[1], "count": int(fields[2]), "first": fields[3], "last": fields[4]}
        if sorted(listed) != list(range(CHAIN_COUNT)):
            problems.append(f"{self.args.chains} lists chains {sorted(listed)}, not 0 to {CHAIN_COUNT - 1}")

        # Trace every chain from scan_in to scan_out in the database
        ports = {plain(bterm.getName()): bterm for bterm in self.block.getBTerms()}
        cache = {}
        on_chain = set()
        lengths = []
        for chain in range(CHAIN_COUNT):
            start = ports.get(f"scan_in[{chain}]")
            if start is None or start.getNet() is None:
                problems.append(f"scan_in[{chain}] is missing or unconnected")
                continue
            flops = []
            net = start.getNet()
            while True:
                loads = self.scan_loads(net)
                flop_loads = [load for load in loads if isinstance(load, odb.dbInst)]
                port_loads = [plain(load.getName()) for load in loads
                              if not isinstance(load, odb.dbInst) and plain(load.getName()).startswith("scan_out")]
                if port_loads == [f"scan_out[{chain}]"] and not flop_loads:
                    break
                if len(flop_loads) != 1 or port_loads:
                    problems.append(f"chain {chain} forks or ends after {len(flops)} flops "
                                    f"({len(flop_loads)} SI loads, ports {port_loads})")
                    break
                flop = flop_loads[0]
                if flop.getName() in on_chain:
                    problems.append(f"chain {chain} loops at {plain(flop.getName())}")
                    break
                on_chain.add(flop.getName())
                flops.append(flop)
                net = flop.findITerm("QN").getNet()
            lengths.append(len(flops))

            # Check clocks and secrets along the chain
            clocks = {}
            for flop in flops:
                port = self.clock_port(flop.findITerm("CLK").getNet(), cache)
                clocks[port] = clocks.get(port, 0) + 1
                if "secret_" in flop.getName():
                    problems.append(f"secret register {plain(flop.getName())} is on chain {chain}")
            expected = "clk_cfg" if chain == CHAIN_COUNT - 1 else "clk"
            if list(clocks) != [expected]:
                problems.append(f"chain {chain} is clocked by {clocks}, not only {expected}")
            entry = listed.get(chain)
            if entry and flops:
                if entry["count"] != len(flops) or entry["first"] != plain(flops[0].getName()) \
                        or entry["last"] != plain(flops[-1].getName()) or entry["clock"] != expected:
                    problems.append(f"chain {chain} in the database ({len(flops)} flops, {plain(flops[0].getName())} to "
                                    f"{plain(flops[-1].getName())}) differs from {self.args.chains}")

        # Every scan flop is on a chain, every clk_cfg flop on chain 15, no secret flop scanned
        for inst in self.block.getInsts():
            cell = inst.getMaster().getName()
            if cell.startswith("SDFH") and inst.getName() not in on_chain:
                problems.append(f"scan flop {plain(inst.getName())} is on no chain")
            if cell.startswith(("SDFH", "DFF")) and inst.getName() not in on_chain and not inst.getName().startswith("u_scan_lock."):
                if self.clock_port(inst.findITerm("CLK").getNet(), cache) == "clk_cfg":
                    problems.append(f"clk_cfg flop {plain(inst.getName())} is not on chain 15")
            if cell.startswith("SDFH") and "secret_" in inst.getName():
                problems.append(f"secret register {plain(inst.getName())} is a scan flop")
        summary = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, " \
                  f"{len(on_chain)} flops in all"
        self.report("scan chains", problems, summary)

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def source_behind(self, net):
        # Follow buffers and inverters back to a port name or a non-buffer cell
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                return plain(bterm.getName())
            inst = self.driver(net)
            if inst is None:
                return None
            if not re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                return inst
            net = inst.findITerm("A").getNet()
        return None

    def clear_enable(self, net, mask_net, copy_net, values, depth=0):
        # Evaluate a test enable cone over the mask output and the copy's QN
        if net is None or depth > 16:
            raise ValueError("a cone deeper than 16 cells")
        if net.getName() == mask_net.getName():
            return values["mask"]
        if copy_net is not None and net.getName() == copy_net.getName():
            return values["copy_qn"]
        if net.getBTerms():
            raise ValueError(f"the port {plain(net.getBTerms()[0].getName())}")
        inst = self.driver(net)
        if inst is None:
            raise ValueError(f"the undriven net {plain(net.getName())}")
        function = cell_function(inst.getMaster().getName())
        if function is None or inst.getMaster().getName().startswith(("DFF", "SDF", "TIE", "ICG")):
            raise ValueError(f"{plain(inst.getName())} ({inst.getMaster().getName()})")
        pins = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                pins[iterm.getMTerm().getName()] = self.clear_enable(iterm.getNet(), mask_net, copy_net, values, depth + 1)
        return function(pins)

    def check_scan_lock(self):
        problems = []
        lock_flops = [inst for inst in self.block.getInsts() if inst.getName().startswith("u_scan_lock.")
                      and inst.getMaster().getName().startswith(("DFF", "SDF"))]
        for inst in lock_flops:
            if not inst.getMaster().getName().startswith("DFF"):
                problems.append(f"lock flop {plain(inst.getName())} is a {inst.getMaster().getName()}, not a plain flop")
        if len(lock_flops) != LOCK_FLOPS:
            problems.append(f"{len(lock_flops)} flops in the scan lock, not {LOCK_FLOPS}")
        copies = [inst for inst in lock_flops if "noscan_por_q" in inst.getName()]
        if len(copies) != 1:
            problems.append(f"{len(copies)} registered copies of rst_por_n (noscan_por_q) in the scan lock, not 1")
        copy_net = copies[0].findITerm("QN").getNet() if len(copies) == 1 else None

        # Every SE pin and clock gate test enable hangs on the mask of scan_en
        # The listed gates take the mask OR the copy, checked below.
        masks = set()
        clear_gates = []
        for inst in self.block.getInsts():
            cell = inst.getMaster().getName()
            if not cell.startswith(("SDFH", "ICG")):
                continue
            net = inst.findITerm("SE").getNet()
            source = self.source_behind(net)
            if cell.startswith("ICG") and isinstance(source, odb.dbInst) and source.getMaster().getName().startswith("TIELO"):
                continue
            if cell.startswith("ICG") and any(fnmatch.fnmatchcase(plain(inst.getName()), pattern) for pattern in CLEAR_GATES):
                clear_gates.append(inst)
                continue
            if not isinstance(source, odb.dbInst) or not source.getMaster().getName().startswith("AND2"):
                problems.append(f"SE of {plain(inst.getName())} comes from {source if isinstance(source, str) else 'no lock mask'}")
                continue
            masks.add(source.getName())
        mask = None
        if len(masks) != 1:
            problems.append(f"SE pins hang on {len(masks)} AND gates, not on one scan enable mask")
        else:
            mask = self.block.findInst(next(iter(masks)))
            inputs = [self.source_behind(mask.findITerm(pin).getNet()) for pin in ("A", "B")]
            if "scan_en" not in inputs or not any(isinstance(source, odb.dbInst) and "noscan_lock" in source.getName()
                                                  for source in inputs):
                problems.append(f"the scan enable mask {plain(mask.getName())} is not scan_en AND NOT lock")

        # The listed gates take exactly the mask OR the copy of rst_por_n
        # noscan_por_q is rst_por_n registered, so the clear is its QN.
        for inst in clear_gates:
            if mask is None or copy_net is None:
                problems.append(f"SE of {plain(inst.getName())} cannot be traced without the mask and noscan_por_q")
                continue
            mask_net = mask.findITerm("Y").getNet()
            try:
                table = {(m, q): self.clear_enable(inst.findITerm("SE").getNet(), mask_net, copy_net,
                                                   {"mask": m, "copy_qn": q}) for m in (False, True) for q in (False, True)}
            except ValueError as error:
                problems.append(f"SE of {plain(inst.getName())} is not the scan enable mask OR noscan_por_q: "
                                f"its cone reaches {error}")
                continue
            if any(bool(value) != (m or q) for (m, q), value in table.items()):
                problems.append(f"SE of {plain(inst.getName())} is not the scan enable mask OR noscan_por_q: "
                                f"its truth table is {sorted(table.items())}")
        for pattern in CLEAR_GATES:
            if not any(fnmatch.fnmatchcase(plain(inst.getName()), pattern) for inst in clear_gates):
                problems.append(f"found no clock gate {pattern} that the power-on clear holds open")

        # Every scan_out is masked by the lock, chain 15 by its clk_cfg copy
        ports = {plain(bterm.getName()): bterm for bterm in self.block.getBTerms()}
        for chain in range(CHAIN_COUNT):
            bterm = ports.get(f"scan_out[{chain}]")
            source = self.driver(bterm.getNet()) if bterm and bterm.getNet() else None
            if source is not None and re.match(r"^(BUF|INV|HB)", source.getMaster().getName()):
                source = self.source_behind(source.findITerm("A").getNet())
            if not isinstance(source, odb.dbInst) or not source.getMaster().getName().startswith("AND2"):
                problems.append(f"scan_out[{chain}] is not driven by a lock mask")
                continue
            lock = self.source_behind(source.findITerm("B").getNet())
            expected = "noscan_cfg_lock" if chain == CHAIN_COUNT - 1 else "noscan_lock"
            if not isinstance(lock, odb.dbInst) or expected not in lock.getName():
                problems.append(f"scan_out[{chain}] mask is not gated by {expected}")
        self.report("scan lock", problems, f"{len(lock_flops)} lock flops off the chains, "
                    f"every SE pin behind the mask, {len(clear_gates)} listed clock gates on the mask OR noscan_por_q, "
                    f"{CHAIN_COUNT} scan_out masks")

    def check_resets(self):
        problems = []
        boxes = {}
        for name in ("rst_n", "rst_por_n"):
            bterm = self.block.findBTerm(name)
            if bterm is None or not bterm.getBPins():
                problems.append(f"{name} is missing or not placed")
                continue
            box = bterm.getBPins()[0].getBoxes()[0]
            boxes[name] = box
            if "south" not in self.side_of(box):
                problems.append(f"{name} is not on the south edge")
        if len(boxes) == 2:
            gap = abs(boxes["rst_n"].xMin() - boxes["rst_por_n"].xMin()) / self.dbu
            if gap > 2.0:
                problems.append(f"rst_por_n is {gap:.2f} um from rst_n, not beside it")
        self.report("reset pins", problems, "rst_n and rst_por_n side by side on the south edge")

    def check_layers(self):
        problems = []
        lef = os.path.join(self.args.platform, "lef/asap7_tech_1x_201209.lef")
        config = os.path.join(self.args.platform, "config.mk")
        for path in (lef, config):
            if not os.path.isfile(path):
                problems.append(f"cannot read {path}")
        if not problems:
            with open(lef) as handle:
                declared = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", handle.read(), re.M))
            for layer in sorted(declared & REMOVED_LAYERS):
                problems.append(f"the technology LEF declares {layer}")
            with open(config) as handle:
                match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", handle.read(), re.M)
            if not match or match.group(1) != "M7":
                problems.append(f"platform MAX_ROUTING_LAYER is {match.group(1) if match else 'unset'}, not M7")
        for layer in self.tech.getLayers():
            if layer.getName() in REMOVED_LAYERS:
                problems.append(f"the database technology holds {layer.getName()}")
        routing = [layer.getName() for layer in self.tech.getLayers() if layer.getType() == "ROUTING"]
        if routing[-1:] != ["M7"]:
            problems.append(f"the top routing layer is {routing[-1:]}, not M7")
        with open(self.args.place_script) as handle:
            script = handle.read()
        match = re.search(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", script)
        if not match or not match.group(1).endswith("-M7") or not match.group(2).endswith("-M7"):
            problems.append(f"{self.args.place_script} does not set signal and clock layers up to M7")
        self.report("routing layers", problems, f"{len(routing)} routing layers, top {routing[-1]}, "
                    f"no {' '.join(sorted(REMOVED_LAYERS))}")

    def run(self):
        self.load()
        self.check_utilization()
        self.check_keepout()
        self.check_pins()
        self.check_macros()
        self.check_chains()
        self.check_scan_lock()
        self.check_resets()
        self.check_layers()
        if self.failures:
            print(f"check_floorplan: FAILED {self.failures} checks", flush=True)
            return 1
        print("check_floorplan: all checks passed", flush=True)
        return 0


def selftest(args):
    os.makedirs(args.selftest, exist_ok=True)

    # Flip M1, move a cell into the keep-out, move an XTS pin east, and stitch a secret flop in
    def flip_macro(block):
        keys = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                      key=lambda inst: natural(plain(inst.getName())))
        keys[1].setPlacementStatus("PLACED")
        keys[1].setOrient("R0")
        keys[1].setPlacementStatus("LOCKED")

    def cell_in_keepout(block):
        die = block.getDieArea()
        inst = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                    and inst.getMaster().getType() == "CORE")
        inst.setLocation(die.xMax() - 5000, die.yMax() - 5000)

    def pin_on_wrong_side(block):
        bterm = next(bterm for bterm in block.getBTerms() if plain(bterm.getName()).startswith("xts_rsp_key"))
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        die = block.getDieArea()
        odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, die.xMax() - 192, die.yMin() + 6012, die.xMax(), die.yMin() + 6036)
        bpin.setPlacementStatus("PLACED")

    def secret_on_chain(block):
        secret = next(inst for inst in block.getInsts() if "secret_" in inst.getName()
                      and inst.getMaster().getName().startswith("DFF"))
        master = block.getDataBase().findMaster(secret.getMaster().getName().replace("DFFHQN", "SDFH"))
        flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
        nets = {pin: secret.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        name = secret.getName()
        location = secret.getLocation()
        odb.dbInst_destroy(secret)
        scan = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.setLocation(*location)
        scan.setPlacementStatus("PLACED")

        # Splice it in behind the first scan flop of a chain
        output = flop.findITerm("QN").getNet()
        loads = [iterm for iterm in output.getITerms() if iterm.getMTerm().getName() == "SI"]
        scan.findITerm("SI").connect(output)
        scan.findITerm("SE").connect(flop.findITerm("SE").getNet())
        bridge = scan.findITerm("QN").getNet()
        for load in loads:
            load.disconnect()
            load.connect(bridge)

    def wire_in_keepout(block):
        die = block.getDieArea()
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(block.getDataBase().getTech().findLayer("M5"), "ROUTED")
        encoder.addPoint(die.xMax() - 30000, die.yMax() - 10000)
        encoder.addPoint(die.xMax() - 10000, die.yMax() - 10000)
        encoder.end()

    def scan_enable_unmasked(block):
        flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
        port_net = block.findBTerm("scan_en").getNet()
        flop.findITerm("SE").disconnect()
        flop.findITerm("SE").connect(port_net)

    def clear_gate_bypass(block):
        gate = next(inst for inst in block.getInsts() if plain(inst.getName()).startswith("u_lookup.u_rsp_gate.")
                    and inst.getMaster().getName().startswith("ICG"))
        copy = next(inst for inst in block.getInsts() if "noscan_por_q" in inst.getName())
        master = block.getDataBase().findMaster("OR2x2_ASAP7_75t_L")
        bypass = odb.dbInst_create(block, master, "selftest_bypass_or")
        bypass_net = odb.dbNet_create(block, "selftest_bypass_net")
        bypass.findITerm("A").connect(block.findBTerm("scan_en").getNet())
        bypass.findITerm("B").connect(copy.findITerm("QN").getNet())
        bypass.findITerm("Y").connect(bypass_net)
        bypass.setLocation(*gate.getLocation())
        bypass.setPlacementStatus("PLACED")
        gate.findITerm("SE").disconnect()
        gate.findITerm("SE").connect(bypass_net)

    def other_gate_on_clear(block):
        gate = next(inst for inst in block.getInsts() if plain(inst.getName()).startswith("u_gcm.u_nonce_gate.")
                    and inst.getMaster().getName().startswith("ICG"))
        listed = next(inst for inst in block.getInsts() if plain(inst.getName()).startswith("u_lookup.u_rsp_gate.")
                      and inst.getMaster().getName().startswith("ICG"))
        gate.findITerm("SE").disconnect()
        gate.findITerm("SE").connect(listed.findITerm("SE").getNet())

    def reset_pin_moved(block):
        bterm = block.findBTerm("rst_por_n")
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        width = box.xMax() - box.xMin()
        odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, box.xMin() + 20000, box.yMin(), box.xMin() + 20000 + width, box.yMax())
        bpin.setPlacementStatus("PLACED")

    cases = [("macro flipped", flip_macro, "is R0, not MY"),
             ("SE pin on the scan_en port", scan_enable_unmasked, "comes from scan_en"),
             ("listed clock gate bypassing the mask", clear_gate_bypass, "is not the scan enable mask OR noscan_por_q"),
             ("unlisted clock gate on the clear", other_gate_on_clear, "u_nonce_gate.u_icg comes from"),
             ("rst_por_n away from rst_n", reset_pin_moved, "not beside it"),
             ("wire in keep-out", wire_in_keepout, "has a wire in the keep-out"),
             ("cell in keep-out", cell_in_keepout, "  instance "),
             ("XTS pin on the east edge", pin_on_wrong_side, "edge, not west"),
             ("secret flop on a chain", secret_on_chain, "secret register"),
             ("missing database", None, "ERROR: cannot read")]
    caught = 0
    for label, mutate, expected in cases:
        copy = os.path.join(args.selftest, re.sub(r"\W+", "_", label) + ".odb")
        if mutate is not None:
            db = odb.dbDatabase.create()
            odb.read_db(db, args.db)
            mutate(db.getChip().getBlock())
            odb.write_db(db, copy)
            odb.dbDatabase.destroy(db)
        elif os.path.exists(copy):
            os.remove(copy)
        command = [shutil.which("openroad") or "openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                   "--db", copy, "--chains", args.chains, "--platform", args.platform, "--place-script", args.place_script]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 0 and expected in output:
            caught += 1
            line = next(line for line in output.splitlines() if expected in line)
            print(f"check_floorplan: selftest {label}: caught, exit {result.returncode}: {line.strip()}", flush=True)
        else:
            print(f"check_floorplan: selftest {label}: MISSED, exit {result.returncode}", flush=True)
            print(output[-2000:], flush=True)
    print(f"check_floorplan: selftest caught {caught} of {len(cases)} broken inputs", flush=True)
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--place-script", required=True)
    parser.add_argument("--selftest", help="folder for broken copies of the database")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    return Check(args).run()


if __name__ == "__main__":
    sys.exit(main())
