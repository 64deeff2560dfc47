#!/usr/bin/env python3
# Seven-metal ASAP7 platform

import argparse
import os
import re
import shutil
import subprocess
import sys

REMOVED_LAYERS = ["M8", "V7", "V8", "M9", "V9", "Pad"]
TOP_METAL = 7
MACROS = ["fakeram_256x128", "fakeram7_64x21"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LAYER_WORD = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")


def log(message):
    print(f"make_platform: {message}", flush=True)


def fail(message):
    print(f"make_platform: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def cut_tech_lef(path):
    lines = read(path).splitlines(keepends=True)
    kept = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue

        # Collect the whole LAYER, VIA or VIARULE block up to its END line
        kind, name = match.groups()
        end = index + 1
        while not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        block = lines[index:end + 1]
        body = "".join(block[1:-1])
        uses_removed = bool(re.search(r"^\s*LAYER\s+(" + "|".join(REMOVED_LAYERS) + r")\s*;", body, re.M))
        if (kind == "LAYER" and name in REMOVED_LAYERS) or (kind != "LAYER" and uses_removed):
            log(f"tech LEF: removed {kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    write(path, "".join(kept))


def cut_lines(path, pattern, label):
    kept = []
    for line in read(path).splitlines(keepends=True):
        if re.search(pattern, line):
            log(f"{label}: removed '{line.strip()}'")
        else:
            kept.append(line)
    write(path, "".join(kept))


def cut_rcx_rules(path):
    text = read(path).rstrip("\n")

    # Keep the closing line apart, since it follows the last table without a blank line
    closing = text.splitlines()[-1]
    if not closing.startswith("END DensityModel"):
        fail(f"RCX rules end in '{closing}', not in END DensityModel")
    blocks = re.split(r"\n\s*\n", text[:-len(closing)].strip("\n"))
    kept = []
    dropped = 0
    for block in blocks:
        header = block.splitlines()[0]
        match = re.match(r"^Metal\s+(\d+)\s+(\w+)(.*)$", header)
        if not match:
            if re.search(r"^LayerCount\s+\d+", block, re.M):
                block = re.sub(r"^LayerCount\s+\d+", f"LayerCount {TOP_METAL}", block, flags=re.M)
                log(f"RCX rules: LayerCount set to {TOP_METAL}")
            kept.append(block)
            continue

        # Drop entries on or against a removed layer
        layers = [int(number) for number in re.findall(r"\d+", match.group(1) + " " + match.group(3))]
        if max(layers) > TOP_METAL:
            dropped += 1
            continue

        # Nothing stands above the new top metal, so its coupling tables go empty
        metal, kind, rest = int(match.group(1)), match.group(2), match.group(3).strip()
        if metal == TOP_METAL and not rest:
            if kind in ("UNDER", "DIAGUNDER"):
                block = f"{header}\nWIDTH Table 0 entries: "
            elif kind == "OVERUNDER":
                dropped += 1
                continue
        kept.append(block)
    log(f"RCX rules: removed {dropped} entries on Metal {TOP_METAL + 1} and above")
    write(path, "\n\n".join(kept) + "\n" + closing + "\n")


def check_removed(platform):
    problems = []

    # Check the technology LEF
    tech = read(os.path.join(platform, TECH_LEF))
    for line in tech.splitlines():
        if LAYER_WORD.search(line) and not line.lstrip().startswith("#"):
            problems.append(f"{TECH_LEF}: {line.strip()}")

    # Check the flow scripts
    for script in ["openRoad/make_tracks.tcl", "setRC.tcl", "fastroute.tcl", "config.mk"]:
        for line in read(os.path.join(platform, script)).splitlines():
            if LAYER_WORD.search(line) and not line.lstrip().startswith("#"):
                problems.append(f"{script}: {line.strip()}")

    # Check the extraction rules
    rules = read(os.path.join(platform, "rcx_patterns.rules"))
    if not re.search(rf"^LayerCount {TOP_METAL}$", rules, re.M):
        problems.append("rcx_patterns.rules: LayerCount is not 7")
    for number in re.findall(r"^Metal\s+\d+\s+\w+.*$", rules, re.M):
        if max(int(n) for n in re.findall(r"\d+", number)) > TOP_METAL:
            problems.append(f"rcx_patterns.rules: {number}")

    # Check every LEF that the block reads for layers above M7
    lefs = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"lef/{macro}.lef" for macro in MACROS]
    for lef in lefs:
        used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", read(os.path.join(platform, lef)), re.M))
        above = used & set(REMOVED_LAYERS)
        if above:
            problems.append(f"{lef}: uses {' '.join(sorted(above))}")
        log(f"{lef}: layers {' '.join(sorted(used))}")

    # Check the macro views are in place
    for macro in MACROS:
        for view in (f"lef/{macro}.lef", f"lib/NLDM/{macro}.lib"):
            if not os.path.isfile(os.path.join(platform, view)):
                problems.append(f"missing {view}")

    return problems


def load_in_openroad(platform, work):
    os.makedirs(work, exist_ok=True)
    lib = os.path.join(platform, "lib/NLDM")
    netlist = os.path.join(work, "probe.v")
    write(netlist, """module probe (input a, input b, output y, output z);
  wire n1, n2;
  NAND2xp33_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
  BUFx2_ASAP7_75t_L u4 (.A(n1), .Y(z));
endmodule
""")
    script = os.path.join(work, "probe.tcl")
    write(script, f"""
# Read the cut technology
read_lef {platform}/{TECH_LEF}
read_lef {platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty {lib}/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_liberty {lib}/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
read_verilog {netlist}
link_design probe

# Report the routing layers
set top 0
foreach layer [[ord::get_db_tech] getLayers] {{
  if {{[$layer getType] == "ROUTING"}} {{
    puts "probe: routing layer [$layer getName]"
    incr top
  }}
}}
if {{$top != {TOP_METAL}}} {{
  puts "probe: ERROR: $top routing layers"
  exit 1
}}

# Place and route a few cells
initialize_floorplan -die_area {{0 0 6 6}} -core_area {{1.08 1.08 4.92 4.92}} -site asap7sc7p5t
source {platform}/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_initial_place -density 0.3
detailed_placement
source {platform}/setRC.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source {platform}/fastroute.tcl
global_route
detailed_route -droute_end_iter 3 -verbose 0

# Extract with the cut rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {platform}/rcx_patterns.rules
write_spef {work}/probe.spef
puts "probe: extraction done"
exit 0
""")
    log("loading the platform in openroad (place, route, extract)")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                            cwd=work, capture_output=True, text=True)
    output = result.stdout + result.stderr
    write(os.path.join(work, "probe.log"), output)
    for line in output.splitlines():
        if line.startswith("probe:") or "ERROR" in line:
            log(f"openroad: {line}")
    if result.returncode != 0 or "probe: extraction done" not in output:
        fail(f"openroad could not route and extract on the cut platform (see {work}/probe.log)")
    spef = read(os.path.join(work, "probe.spef"))
    if "*D_NET" not in spef or "*CONN" not in spef:
        fail("the probe SPEF holds no extracted net")
    log("openroad read, routed and extracted the cut platform")


def main():
    parser = argparse.ArgumentParser(description="Write the seven-metal ASAP7 platform")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/platform/asap7_m7")
    parser.add_argument("--no-probe", action="store_true", help="skip the openroad load check")
    args = parser.parse_args()

    source = os.path.join(args.flow_home, "platforms/asap7")
    platform = os.path.abspath(args.out)
    if not os.path.isfile(os.path.join(source, TECH_LEF)):
        fail(f"no ASAP7 platform at {source}")

    # Copy the stock platform afresh
    if os.path.exists(platform):
        shutil.rmtree(platform)
    log(f"copying {source} to {platform}")
    shutil.copytree(source, platform, symlinks=False)

    # Cut the technology LEF
    cut_tech_lef(os.path.join(platform, TECH_LEF))

    # Cut tracks and layer RC
    cut_lines(os.path.join(platform, "openRoad/make_tracks.tcl"), r"^\s*make_tracks\s+(M8|M9|Pad)\b", "make_tracks.tcl")
    cut_lines(os.path.join(platform, "setRC.tcl"), r"^\s*set_layer_rc\s+-(layer|via)\s+(M8|M9|V7|V8|V9|Pad)\b", "setRC.tcl")

    # Pin the router to M2 through M7 whatever the design config asks for
    fastroute = os.path.join(platform, "fastroute.tcl")
    write(fastroute, read(fastroute).replace("$::env(MAX_ROUTING_LAYER)", "M7").replace("$::env(MIN_ROUTING_LAYER)", "M2"))
    log("fastroute.tcl: signal layers M2-M7, clock layers from MIN_CLK_ROUTING_LAYER to M7")
    config = os.path.join(platform, "config.mk")
    text = re.sub(r"^export MAX_ROUTING_LAYER\s*\?=.*$", "export MAX_ROUTING_LAYER        = M7", read(config), flags=re.M)
    write(config, text)

    # Cut the extraction rules
    cut_rcx_rules(os.path.join(platform, "rcx_patterns.rules"))

    # Check nothing above M7 is left
    problems = check_removed(platform)
    for problem in problems:
        print(f"make_platform: ERROR: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} references to removed layers remain")
    log(f"no trace of {' '.join(REMOVED_LAYERS)} in the flow files")

    if not args.no_probe:
        load_in_openroad(platform, os.path.join(os.path.dirname(platform), "probe"))
    log(f"platform ready at {platform}")


if __name__ == "__main__":
    main()
