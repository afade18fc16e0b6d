import argparse
import concurrent.futures
import filecmp
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import klayout.db

CORNERS = ["SS", "TT", "FF"]
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ["func", "shift"]
SESSION_SECONDS = 900

# Messages that do not count against a view, each with its reason.
TOLERATED = {
    r"\[INFO ": "information only",
    r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell": "the netlist for LVS is linked against LEFs alone",
}

# Port slacks of a Liberty view against the netlist's, in ps. The SDC's driving cell
# sees a view's input as one lumped capacitance, where in the netlist it drives the
# wire's resistance too (7 ps on the tile's path metric inputs), and a clocked output
# takes the derates as one factor on its whole arc.
VIEW_TOLERANCE_PS = 10.0
# Worst slacks of the netlist, parasitics and standalone SDC against sign-off's, in ns:
# sign-off reports them to the femtosecond, from the database rather than the netlist.
SIGNOFF_TOLERANCE_NS = 0.0005


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def setup_value(level, name):
    text = Path(f"flow/{level}/setup.tcl").read_text()
    match = re.search(r"^set %s\s+(\{[^}]*\}|\S+)" % name, text, re.M)
    if not match:
        raise SystemExit(f"check_views: flow/{level}/setup.tcl sets no {name}")
    return match.group(1).strip("{}").split()


class Check:
    def __init__(self, work):
        self.work = work
        self.failures = []
        self.lines = []
        self.tolerated = {}

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"FAIL {text}")

    def note(self, text):
        self.lines.append(f"     {text}")

    def messages(self, name, log):
        found = []
        for line in log.splitlines():
            if not re.match(r"^(\[(WARNING|ERROR)|Warning|Error|\[INFO)", line):
                continue
            pattern = next((pattern for pattern in TOLERATED if re.search(pattern, line)), None)
            if pattern:
                self.tolerated[pattern] = self.tolerated.get(pattern, 0) + 1
                continue
            found.append(line)
        for line in found[:5]:
            self.fail(f"{name}: {line}")
        if len(found) > 5:
            self.fail(f"{name}: {len(found) - 5} more messages")
        return not found

    def run(self, name, command, script):
        path = self.work / f"{name}.tcl"
        path.write_text(script)
        start = time.time()
        try:
            result = subprocess.run(command + [str(path)], capture_output=True, text=True,
                                    timeout=SESSION_SECONDS)
            log = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            log, status = "", "time-out"
        except FileNotFoundError as error:
            log, status = "", f"no tool: {error}"
        (self.work / f"{name}.log").write_text(log)
        seconds = time.time() - start
        if status != 0 or "VIEWS END" not in log:
            tail = " | ".join(log.strip().splitlines()[-3:])
            self.fail(f"{name}: session ended with {status}: {tail}")
            return None, seconds
        self.messages(name, log)
        return log, seconds


def facts(log):
    found = {}
    for line in log.splitlines():
        if line.startswith("FACT "):
            _, key, value = line.split(" ", 2)
            found[key] = value
    return found


def port_slacks(log):
    slacks = {}
    for line in log.splitlines():
        if line.startswith("SLACK "):
            _, port, side, value = line.split(" ")
            slacks[(port, side)] = float(value)
    return slacks


OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
STA = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1"]

# LEF AND DEF
# The view LEF against the view DEF: size, every pin by name, direction and layers,
# supply pins, and an obstruction over the whole block on each layer up to the top
# signal layer. The abstract writer stops at the outermost shape, so a strip at the edge
# too narrow for a wire and its spacing counts as covered.
LAYOUT_SCRIPT = """
foreach lef {%(lefs)s} { read_lef $lef }
read_lef %(view)s.lef
read_def %(view)s.def
set master [[ord::get_db] findMaster %(level)s]
set block [ord::get_db_block]
set die [$block getDieArea]
puts "FACT size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]"
puts "FACT die [ord::dbu_to_microns [$die xMin]],[ord::dbu_to_microns [$die yMin]],[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]]"
puts "FACT instances [llength [$block getInsts]]"
proc layers {shapes} {
  lsort -unique [lmap shape $shapes {[$shape getTechLayer] getName}]
}
set wrong {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend wrong "$name [$mterm getIoType]/[$mterm getSigType] for [$bterm getIoType]/[$bterm getSigType]"
  }
  set def_layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] {layers [$bpin getBoxes]}]]]
  set lef_layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {layers [$mpin getGeometry]}]]]
  if {$def_layers ne $lef_layers} {
    lappend wrong "$name on $lef_layers for $def_layers"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name:[$bterm getSigType]:$lef_layers"
  }
}
puts "FACT pins [llength [$block getBTerms]] [llength [$master getMTerms]]"
puts "FACT wrong_pins [join [lrange $wrong 0 4] {; }]"
puts "FACT supplies [join $supplies { }]"
set top_level [[[ord::get_db_tech] findLayer %(top_layer)s] getRoutingLevel]
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} continue
  set covered 0
  set strip [expr {[$layer getWidth] + [$layer getSpacing]}]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer && [$box xMin] < $strip && [$box yMin] < $strip
        && [$box xMax] > [$master getWidth] - $strip && [$box yMax] > [$master getHeight] - $strip} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open [$layer getName]
  }
}
puts "FACT open_layers [join $open { }]"
puts "FACT obstructed [layers [$master getObstructions]]"
puts "VIEWS END"
"""

# NETLIST FOR LVS
# Linked against the LEFs, every cell found and every supply pin tied.
LVS_SCRIPT = """
foreach lef {%(lefs)s} { read_lef $lef }
read_verilog %(view)s.lvs.v
link_design %(level)s
set block [ord::get_db_block]
puts "FACT instances [llength [$block getInsts]]"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "FACT open_supplies $open"
puts "VIEWS END"
"""

# NETLIST, PARASITICS AND SDC
# Timed as sign-off times the level. Every driver of a loaded net has parasitics.
FLAT_SCRIPT = """
suppress_msg 1212
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(view)s.v
link_design %(level)s
read_spef %(view)s.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set loaded 0
foreach line [split $report "\\n"] {
  if {[regexp {^ (\\S+)$} $line -> name] && [llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
}
regexp {Found (\\d+) partially} $report -> partial
puts "FACT unannotated_loaded $loaded"
puts "FACT partial $partial"
read_sdc %(view)s.%(mode)s.%(corner)s.sdc
puts "FACT setup [sta::worst_slack -max]"
puts "FACT hold [sta::worst_slack -min]"
%(ports)s
puts "VIEWS END"
"""

PORT_SLACKS = """
foreach port [all_inputs -no_clocks] {
  puts "SLACK [get_full_name $port] max [get_property $port slack_max]"
  puts "SLACK [get_full_name $port] min [get_property $port slack_min]"
}
foreach port [all_outputs] {
  puts "SLACK [get_full_name $port] max [get_property $port slack_max]"
  puts "SLACK [get_full_name $port] min [get_property $port slack_min]"
}
"""

# LIBERTY
# The view on a netlist of one instance, with the standalone SDC.
VIEW_SCRIPT = """
suppress_msg 1212
foreach lib {%(libs)s} { read_liberty $lib }
read_liberty %(view)s_%(corner)s.lib
read_verilog %(wrapper)s
link_design %(level)s_ports
read_sdc %(view)s.func.%(corner)s.sdc
%(ports)s
puts "VIEWS END"
"""


def wrapper_netlist(netlist, level, path):
    text = netlist.read_text()
    match = re.search(r"module\s+%s\s*\((.*?)\);(.*?)\n\s*(wire|\w+\s+\S+\s*\()" % level, text, re.S)
    if not match:
        raise SystemExit(f"check_views: no module {level} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;\s]+)\s*;", match.group(2), re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_ports ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# BLOCK VIEWS
# The level's flow and sign-off read its hardened blocks' Liberty from the blocks' own
# build folders. The hand-off copies must be those files, and the func SDC that each
# was written from.
def signoff_libraries(level, block):
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    for macro in config.get("macro", []):
        if macro.get("name") == block and isinstance(macro.get("lib"), dict):
            return {corner: Path(macro["lib"][role]) for corner, role in ROLES.items() if role in macro["lib"]}
    return {}


def check_block_views(check, level, block, views):
    read = signoff_libraries(level, block)
    for corner in CORNERS:
        flow = read.get(corner)
        if flow is None:
            check.fail(f"signoff/{level}.toml: no {ROLES[corner]} lib of {block}")
            continue
        pairs = [(views / block / f"{block}_{corner}.lib", flow),
                 (views / block / f"{block}.func.{corner}.sdc", flow.with_name(f"{block}.func.{corner}.sdc"))]
        differ = [handed for handed, built in pairs
                  if not (handed.is_file() and built.is_file() and filecmp.cmp(handed, built, shallow=False))]
        for handed in differ:
            check.fail(f"{handed}: not the file in {flow.parent} that the flow and sign-off of {level} read")
        if not differ:
            check.note(f"  {block} {corner}: Liberty and func SDC equal {flow.parent}'s, which sign-off of {level} reads")


def signoff_port_slacks(tsv):
    slacks = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        side, output, value, end, start = fields[1], fields[3], float(fields[4]) * 1000, fields[5], fields[6]
        if output == "1":
            port = end
        elif "/" not in start:
            port = start
        else:
            continue
        slacks[(port, side)] = min(slacks.get((port, side), math.inf), value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--levels", nargs="+", default=["vd_tile", "vd_top"])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    kit = Path(os.environ["KIT"])
    kit_lib = Path(os.environ.get("KIT_LIB", "build/kit/lib"))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    check = Check(work)
    views = Path(arguments.views)
    start = time.time()

    # FILES
    for level in arguments.levels:
        view = views / level / level
        names = [".gds", ".lef", ".def", ".v", ".lvs.v", ".spef", ".pins"]
        names += [f"_{corner}.lib" for corner in CORNERS]
        names += [f".{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
        paths = [Path(f"{view}{name}") for name in names]
        for block in setup_value(level, "hardened_blocks"):
            paths += [views / block / f"{block}_{corner}.lib" for corner in CORNERS]
        for path in paths:
            if not path.is_file() or path.stat().st_size == 0:
                check.fail(f"{path}: missing or empty")
    if check.failures:
        report(check, start)

    # SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        for level in arguments.levels:
            view = views / level / level
            flavours = setup_value(level, "flavours")
            macros = setup_value(level, "macros")
            hardened = setup_value(level, "hardened_blocks")
            lefs = [kit / "lef/asap7_tech_1x_201209.lef"]
            lefs += [kit / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
            lefs += [kit / f"lef/{macro}.lef" for macro in macros]
            lefs += [views / block / f"{block}.lef" for block in hardened]
            fields = {"lefs": tcl_list(lefs), "view": view, "level": level,
                      "top_layer": setup_value(level, "max_signal_layer")[0]}
            jobs[(level, "layout")] = pool.submit(check.run, f"{level}.layout", OPENROAD, LAYOUT_SCRIPT % fields)
            jobs[(level, "lvs")] = pool.submit(check.run, f"{level}.lvs", OPENROAD, LVS_SCRIPT % fields)
            wrapper = work / f"{level}_ports.v"
            wrapper_netlist(Path(f"{view}.v"), level, wrapper)
            for corner in CORNERS:
                libs = []
                for flavour in flavours:
                    libs += sorted(kit_lib.glob(f"asap7sc7p5t_*_{flavour}VT_{corner}_*.lib"))
                libs += [kit / f"lib/NLDM/{macro}.lib" for macro in macros]
                blocks = [views / block / f"{block}_{corner}.lib" for block in hardened]
                for mode in MODES:
                    script = FLAT_SCRIPT % {"libs": tcl_list(libs + blocks), "view": view,
                                            "level": level, "mode": mode, "corner": corner,
                                            "ports": PORT_SLACKS if mode == "func" else ""}
                    jobs[(level, mode, corner)] = pool.submit(check.run, f"{level}.{mode}.{corner}", STA, script)
                script = VIEW_SCRIPT % {"libs": tcl_list(libs), "view": view, "level": level,
                                        "corner": corner, "wrapper": wrapper, "ports": PORT_SLACKS}
                jobs[(level, "liberty", corner)] = pool.submit(check.run, f"{level}.liberty.{corner}", STA, script)
        results = {key: job.result() for key, job in jobs.items()}

    # FINDINGS
    tables = []
    for level in arguments.levels:
        view = views / level / level
        check.note(f"{level}")
        layout, seconds = results[(level, "layout")]
        if layout:
            found = facts(layout)
            check.note(f"  LEF and DEF read in {seconds:.0f} s: {found['pins']} pins in DEF and LEF, "
                       f"supplies {found['supplies']}, obstructions on {found['obstructed']}")
            if found["size"] != "1":
                check.fail(f"{level}.lef: size differs from the DEF's die")
            if found["wrong_pins"] or len(set(found["pins"].split())) != 1:
                check.fail(f"{level}.lef: pins differ from the DEF's: {found['pins']} {found['wrong_pins']}")
            if "POWER" not in found["supplies"] or "GROUND" not in found["supplies"]:
                check.fail(f"{level}.lef: no power and ground pins")
            if found["open_layers"]:
                check.fail(f"{level}.lef: no obstruction over the block on {found['open_layers']}")
            die = [float(value) for value in found["die"].split(",")]
            check_gds(check, level, Path(f"{view}.gds"), die)
        lvs, seconds = results[(level, "lvs")]
        if lvs and layout:
            found = facts(lvs)
            check.note(f"  LVS netlist linked in {seconds:.0f} s: {found['instances']} instances")
            if found["instances"] != facts(layout)["instances"]:
                check.fail(f"{level}.lvs.v: {found['instances']} instances, the DEF {facts(layout)['instances']}")
            if found["open_supplies"] != "0":
                check.fail(f"{level}.lvs.v: {found['open_supplies']} supply pins unconnected")
        check_pins(check, level, Path(f"{view}.pins"), Path(f"{view}.lef"))

        report_json = Path(arguments.signoff) / level / "report.json"
        figures = json.loads(report_json.read_text())["figures"] if report_json.is_file() else None
        if figures is None:
            check.fail(f"{report_json}: missing, so the views can't be held against sign-off")
        for corner in CORNERS:
            for mode in MODES:
                log, seconds = results[(level, mode, corner)]
                if not log:
                    continue
                found = facts(log)
                setup, hold = float(found["setup"]) / 1000, float(found["hold"]) / 1000
                text = f"  {mode} {corner} netlist, SPEF and SDC in {seconds:.0f} s: setup {setup:.4f} ns, hold {hold:.4f} ns"
                if found["unannotated_loaded"] != "0" or found["partial"] != "0":
                    check.fail(f"{level}.spef: {found['unannotated_loaded']} loaded nets without parasitics, "
                               f"{found['partial']} partly annotated")
                if figures is not None:
                    theirs = (figures.get(f"setup_slack_{mode}_{corner}_ns"), figures.get(f"hold_slack_{mode}_{corner}_ns"))
                    text += f" (sign-off {theirs[0]}, {theirs[1]})"
                    if None in theirs or abs(setup - theirs[0]) > SIGNOFF_TOLERANCE_NS or abs(hold - theirs[1]) > SIGNOFF_TOLERANCE_NS:
                        check.fail(f"{level}.{mode}.{corner}.sdc: worst slacks {setup:.6f} and {hold:.6f} ns, sign-off's {theirs}")
                check.note(text)
            flat_log, _ = results[(level, "func", corner)]
            view_log, seconds = results[(level, "liberty", corner)]
            if not (flat_log and view_log):
                continue
            flat, model = port_slacks(flat_log), port_slacks(view_log)
            tsv = Path(arguments.signoff) / level / "timing/func" / corner / "sta.tsv"
            signoff = signoff_port_slacks(tsv) if tsv.is_file() else None
            if signoff is None:
                check.fail(f"{tsv}: missing, so the Liberty view can't be held against sign-off's port slacks")
            worst = 0.0
            rows = []
            for key in sorted(flat):
                theirs, ours = flat[key], model.get(key)
                if ours is None or math.isinf(theirs) != math.isinf(ours):
                    check.fail(f"{level}_{corner}.lib: {key[0]} {key[1]} slack {ours}, netlist {theirs:.1f} ps")
                    continue
                if math.isinf(theirs):
                    continue
                worst = max(worst, abs(ours - theirs))
                if abs(ours - theirs) > VIEW_TOLERANCE_PS:
                    check.fail(f"{level}_{corner}.lib: {key[0]} {key[1]} slack {ours:.1f} ps, netlist {theirs:.1f} ps")
                rows.append((key, theirs, ours, signoff.get(key) if signoff else None))
            check.note(f"  Liberty {corner} in {seconds:.0f} s: {len(rows)} port slacks within {worst:.1f} ps of the netlist's")
            tables.append((level, corner, rows))
        for block in setup_value(level, "hardened_blocks"):
            check_block_views(check, level, block, views)
    write_table(work / "liberty_ports.tsv", tables)
    report(check, start)


def check_gds(check, level, path, die):
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        check.fail(f"{path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    check.note(f"  GDS: top cells {tops}, {box}")
    if tops != [level]:
        check.fail(f"{path}: top cells {tops}")
    elif not (box.left >= die[0] - 0.001 and box.bottom >= die[1] - 0.001
              and box.right <= die[2] + 0.001 and box.top <= die[3] + 0.001):
        check.fail(f"{path}: extent {box} beyond the die {die}")


# PIN ORDER
# Every port in the pin order file exactly once, and no other name.
def check_pins(check, level, pins, lef):
    listed = []
    for line in pins.read_text().splitlines():
        words = line.split("#")[0].split()
        for word in words[4:]:
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", word)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                listed += [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]
            else:
                listed.append(word)
    signals = set(re.findall(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL", lef.read_text(), re.M))
    doubled = sorted({name for name in listed if listed.count(name) > 1})
    missing, unknown = sorted(signals - set(listed)), sorted(set(listed) - signals)
    check.note(f"  pin order: {len(listed)} names for {len(signals)} signal pins")
    if doubled or missing or unknown:
        check.fail(f"{pins}: doubled {doubled[:3]}, missing {missing[:3]}, unknown {unknown[:3]}")


def write_table(path, tables):
    with path.open("w") as handle:
        handle.write("level\tcorner\tport\tside\tnetlist_ps\tview_ps\tsignoff_ps\n")
        for level, corner, rows in tables:
            for (port, side), flat, model, signoff in rows:
                theirs = "" if signoff is None else f"{signoff:.2f}"
                handle.write(f"{level}\t{corner}\t{port}\t{side}\t{flat:.2f}\t{model:.2f}\t{theirs}\n")


def report(check, start):
    for pattern, count in check.tolerated.items():
        check.note(f"tolerated {count} times, {TOLERATED[pattern]}: {pattern}")
    print("\n".join(check.lines))
    verdict = "FAIL" if check.failures else "PASS"
    print(f"check_views: {verdict}, {len(check.failures)} findings, {time.time() - start:.0f} s")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
