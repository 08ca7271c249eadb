"""Each of the project's own checks on a good and a bad input."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
MACROS = [("fakeram7_64x256", 16), ("fakeram7_256x256", 3), ("fakeram7_128x64", 1)]
SPECIFIED_MW = {"fakeram7_64x256": 3.0, "fakeram7_256x256": 5.0, "fakeram7_128x64": 1.5}


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def verdict(output, check):
    lines = [line for line in output.splitlines() if line.startswith(check + " ")]
    assert len(lines) == 1, output
    return lines[0]


# VT MIX
def test_vt_mix_good():
    status, output = run("check_vt_mix.py", "--tile", f"{CASES}/vt_mix/good_tile.v",
                         "--top", f"{CASES}/vt_mix/good_top.v", "--tile-count", 2)
    assert status == 0 and "vt_mix PASS" in verdict(output, "vt_mix"), output


def test_vt_mix_bad():
    status, output = run("check_vt_mix.py", "--tile", f"{CASES}/vt_mix/bad_tile.v",
                         "--top", f"{CASES}/vt_mix/good_top.v", "--tile-count", 2)
    assert status == 1 and "vt_mix FAIL: SLVT 40.00% (tile)" in verdict(output, "vt_mix"), output


def test_vt_mix_missing(tmp_path):
    status, output = run("check_vt_mix.py", "--tile", tmp_path / "none.v")
    assert status == 1 and "missing" in verdict(output, "vt_mix")


# UTILIZATION
def tile_def(path, flops):
    rows = "\n".join("ROW ROW_%d asap7sc7p5t 0 %d FS DO 200 BY 1 STEP 54 0 ;" % (r, 270 * r) for r in range(10))
    parts = ["    - u_flop%d DFFHQNx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (i, 1080 * (i % 10), 270 * (i // 10))
             for i in range(flops)]
    parts += ["    - u_tap%d TAPCELL_ASAP7_75t_R + FIXED ( 0 %d ) N ;" % (r, 270 * r) for r in range(10)]
    path.write_text("VERSION 5.8 ;\nDESIGN abe_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( 10800 2700 ) ;\n%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nEND DESIGN\n"
                    % (rows, len(parts), "\n".join(parts)))


def test_utilization_good(tmp_path):
    tile_def(tmp_path / "tile.def", 58)
    status, output = run("check_utilization.py", "--level", "abe_tile", "--def", tmp_path / "tile.def")
    assert status == 0 and "abe_tile 58.0%" in verdict(output, "utilization"), output


def test_utilization_bad(tmp_path):
    tile_def(tmp_path / "tile.def", 80)
    status, output = run("check_utilization.py", "--level", "abe_tile", "--def", tmp_path / "tile.def")
    assert status == 1 and "utilization FAIL: abe_tile 80.0%" in verdict(output, "utilization"), output


def test_utilization_outside_one_point(tmp_path):
    # 60 flops over the same rows is 60.0%, two points over the tile's 58%.
    tile_def(tmp_path / "tile.def", 60)
    status, output = run("check_utilization.py", "--level", "abe_tile", "--def", tmp_path / "tile.def")
    assert status == 1 and "utilization FAIL: abe_tile 60.0%" in verdict(output, "utilization"), output


def test_utilization_top(tmp_path):
    (tmp_path / "abe_tile.lef").write_text("MACRO abe_tile\n  SIZE 100 BY 100 ;\nEND abe_tile\n")
    (tmp_path / "top.def").write_text(
        "VERSION 5.8 ;\nDESIGN abe_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 300000 100000 ) ;\n"
        "COMPONENTS 3 ;\n    - u_tile0 abe_tile + FIXED ( 0 0 ) N ;\n    - u_tile1 abe_tile + FIXED ( 200000 0 ) N ;\n"
        "    - u_mem fakeram7_64x256 + FIXED ( 100000 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    status, output = run("check_utilization.py", "--level", "abe_top", "--def", tmp_path / "top.def",
                         "--tile-lef", tmp_path / "abe_tile.lef")
    assert status == 1 and "abe_top 15.6%" in verdict(output, "utilization"), output


# IR DROP OVER BOTH LEVELS
# Tiles of 10 x 8 um on a 40 x 20 um die. Each draws 10 mA (7 mW at 0.7 V)
# through four joins, and the top's voltage file holds each tile's terminal.
TERMINALS = {"u_tile0": (7.0, 15.0), "u_tile1": (30.0, 5.0)}


def voltage_file(path, nodes, terminals=()):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [",,M1,%.3f,%.3f,%.6f" % node for node in nodes]
    lines += ["%s,,M1,%.3f,%.3f,%.6f" % terminal for terminal in terminals]
    path.write_text("\n".join(lines) + "\n")


def current_file(path, join_amps):
    lines = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
    lines.append("M1,1.000,1.000,M2,1.000,1.000,2.000e-05")
    for x, y in TERMINALS.values():
        for dx, dy in ((-3, -2), (-3, 2), (3, -2), (3, 2)):
            lines.append("M6,%.3f,%.3f,M7,%.3f,%.3f,%.4e" % (x + dx, y + dy, x + dx, y + dy, join_amps))
    path.write_text("\n".join(lines) + "\n")


def ir_case(folder, top_slope_v, join_amps=2.5e-3):
    (folder / "top").mkdir()
    (folder / "tile").mkdir()
    grid = [(float(x), float(y)) for x in range(41) for y in range(21)]

    def top_vdd(x, y):
        return 0.7 - top_slope_v * x

    def top_vss(x, y):
        return 1e-4 * y

    for rail, field in (("VDD", top_vdd), ("VSS", top_vss)):
        voltage_file(folder / "top" / (rail + ".voltage.csv"), [(x, y, field(x, y)) for x, y in grid],
                     [(name, x, y, field(x, y)) for name, (x, y) in TERMINALS.items()])
        current_file(folder / "top" / (rail + ".current.csv"), join_amps)
    tile_grid = [(0.5 * x, 0.5 * y) for x in range(21) for y in range(17)]
    voltage_file(folder / "tile" / "VDD.voltage.csv", [(x, y, 0.7 - 2e-4 * y) for x, y in tile_grid])
    voltage_file(folder / "tile" / "VSS.voltage.csv", [(x, y, 2e-4 * x) for x, y in tile_grid])
    (folder / "tile" / "report.json").write_text('{"figures": {"power_mw": 7.0}}\n')
    (folder / "abe_tile.lef").write_text("MACRO abe_tile\n  CLASS BLOCK ;\n  SIZE 10 BY 8 ;\nEND abe_tile\n")
    (folder / "top.def").write_text(
        "VERSION 5.8 ;\nDESIGN abe_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 20000 ) ;\n"
        "COMPONENTS 2 ;\n    - u_tile0 abe_tile + FIXED ( 2000 11000 ) N ;\n"
        "    - u_tile1 abe_tile + FIXED ( 25000 1000 ) FS ;\nEND COMPONENTS\nEND DESIGN\n")
    return ["--top-ir", folder / "top", "--tile-ir", folder / "tile", "--tile-report", folder / "tile" / "report.json",
            "--top-def", folder / "top.def", "--tile-lef", folder / "abe_tile.lef", "--tile-count", 2,
            "--out", folder / "out"]


def test_ir_levels_good(tmp_path):
    status, output = run("check_ir_levels.py", *ir_case(tmp_path, 1e-4))
    # 3.0 mV of the top at the flipped tile's terminal and 1.6 mV of the tile
    assert status == 0 and "ir_levels PASS: 0.821% (u_tile1 VDD" in verdict(output, "ir_levels"), output
    assert (tmp_path / "out" / "VDD.map.csv").exists() and (tmp_path / "out" / "VSS.map.png").exists()


def test_ir_levels_bad(tmp_path):
    status, output = run("check_ir_levels.py", *ir_case(tmp_path, 6e-4))
    assert status == 1 and "ir_levels FAIL: 3.500% (u_tile1 VDD" in verdict(output, "ir_levels"), output


def test_ir_levels_tile_without_current(tmp_path):
    # A top run in which the tiles drew no power passes only the top grid's
    # own current through their joins.
    status, output = run("check_ir_levels.py", *ir_case(tmp_path, 1e-4, join_amps=1e-4))
    assert status == 1 and "u_tile0 draws 0.400 mA of VDD at its 4 joins" in verdict(output, "ir_levels"), output


def test_ir_levels_missing(tmp_path):
    arguments = ir_case(tmp_path, 1e-4)
    os.remove(tmp_path / "tile" / "VSS.voltage.csv")
    status, output = run("check_ir_levels.py", *arguments)
    assert status == 1 and "missing" in verdict(output, "ir_levels"), output


def test_ir_levels_unparsed(tmp_path):
    arguments = ir_case(tmp_path, 1e-4)
    with open(tmp_path / "top" / "VDD.voltage.csv", "a") as stream:
        stream.write(",,M1,1.0,2.0,nan-volts\n")
    status, output = run("check_ir_levels.py", *arguments)
    assert status == 1 and "unparsed" in verdict(output, "ir_levels"), output


def test_ir_levels_unparsed_current(tmp_path):
    arguments = ir_case(tmp_path, 1e-4)
    with open(tmp_path / "top" / "VSS.current.csv", "a") as stream:
        stream.write("M6,1.0,2.0,M7,1.0\n")
    status, output = run("check_ir_levels.py", *arguments)
    assert status == 1 and "VSS.current.csv line 11 unparsed" in verdict(output, "ir_levels"), output


# POWER RATIO
def power_case(folder, name, logic_mw, access_rate, macros=MACROS):
    """A power table and an activity annotation in which each macro clock pulses at the given rate."""
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
             "u_logic\tBUFx2_ASAP7_75t_R\t0\t0\t0\t%.6e" % (logic_mw * 1e-3)]
    pins = ['set "::so::activity(core_clk)" {1.70068e+09 0.5}',
            'set "::so::activity(u_logic.A)" {4.2e+08 0.31}']
    index = 0
    for cell, count in macros:
        for _ in range(count):
            instance = "u_mem[%d].u_sram.u_macro" % index
            figure = SPECIFIED_MW[cell]
            lines.append("%s\t%s\t0\t0\t0\t%.6e" % (instance, cell, figure * 1e-3))
            pins.append('set "::so::activity(u_mem\\[%d\\].u_sram.u_macro.clk)" {%.6g 0.5}'
                        % (index, 1.70068e9 * access_rate))
            index += 1
    pins.append("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n}")
    (folder / (name + ".tsv")).write_text("\n".join(lines) + "\n")
    (folder / (name + ".tcl")).write_text("\n".join(pins) + "\n")
    return ["--" + name, folder / (name + ".tsv"), "--%s-activity" % name, folder / (name + ".tcl")]


def test_power_ratio_good(tmp_path):
    status, output = run("check_power_ratio.py", *power_case(tmp_path, "virus", 100.0, 1.0),
                         *power_case(tmp_path, "workload", 80.0, 0.5))
    # 100 + 64.5 over 80 + 32.25
    assert status == 0, output
    assert "power_ratio PASS: virus 164.50 mW over workload 112.25 mW is 1.465" in verdict(output, "power_ratio"), output


def test_power_ratio_bad(tmp_path):
    status, output = run("check_power_ratio.py", *power_case(tmp_path, "virus", 100.0, 1.0),
                         *power_case(tmp_path, "workload", 95.0, 0.9))
    assert status == 1 and "power_ratio FAIL: virus 164.50 mW over workload 153.05 mW is 1.075" in verdict(
        output, "power_ratio"), output


def test_power_ratio_tile(tmp_path):
    status, output = run("check_power_ratio.py", *power_case(tmp_path, "virus", 8.0, 0.0, macros=[]),
                         *power_case(tmp_path, "workload", 7.0, 0.0, macros=[]), "--macro-count", 0)
    assert status == 1 and "power_ratio FAIL: virus 8.00 mW over workload 7.00 mW is 1.143" in verdict(
        output, "power_ratio"), output


def test_power_ratio_unmatched(tmp_path):
    arguments = power_case(tmp_path, "virus", 100.0, 1.0) + power_case(tmp_path, "workload", 50.0, 0.5)
    text = (tmp_path / "workload.tcl").read_text().replace("u_mem\\[19\\]", "u_other\\[19\\]")
    (tmp_path / "workload.tcl").write_text(text)
    status, output = run("check_power_ratio.py", *arguments)
    assert status == 1 and "no activity for u_mem[19].u_sram.u_macro.clk" in verdict(output, "power_ratio"), output


def test_power_ratio_unparsed(tmp_path):
    arguments = power_case(tmp_path, "virus", 100.0, 1.0) + power_case(tmp_path, "workload", 50.0, 0.5)
    text = (tmp_path / "virus.tcl").read_text().replace("{1.70068e+09 0.5}", "{1.7GHz 0.5}", 1)
    (tmp_path / "virus.tcl").write_text(text)
    status, output = run("check_power_ratio.py", *arguments)
    assert status == 1 and "virus.tcl line 1 unparsed" in verdict(output, "power_ratio"), output


# FLAT TIMING AND CLOCK TREE
def timing_arguments(sdc, parasitics=True):
    folder = f"{CASES}/timing"
    arguments = ["--top", "mini_top", "--tile", "mini_tile", "--top-netlist", f"{folder}/mini_top.v",
                 "--tile-netlist", f"{folder}/mini_tile.v", "--sdc", f"{folder}/{sdc}.sdc", "--modes", "func",
                 "--tile-count", 2]
    if parasitics:
        arguments += ["--top-spef", f"{folder}/mini_top.spef", "--tile-spef", f"{folder}/mini_tile.spef"]
    else:
        arguments += ["--no-parasitics"]
    return arguments


def test_flat_timing_good(tmp_path):
    status, output = run("check_flat_timing.py", *timing_arguments("mini_func"), "--out", tmp_path)
    assert status == 0, output
    assert "flat_timing PASS" in verdict(output, "flat_timing")
    assert "clock_tree PASS" in verdict(output, "clock_tree")


def test_flat_timing_bad(tmp_path):
    status, output = run("check_flat_timing.py", *timing_arguments("mini_short_period"), "--out", tmp_path)
    assert status == 1 and "flat_timing FAIL" in verdict(output, "flat_timing"), output


def test_clock_tree_bad(tmp_path):
    status, output = run("check_flat_timing.py", *timing_arguments("mini_late_clock"), "--out", tmp_path)
    assert status == 1 and "clock_tree FAIL: insertion 669.2 ps" in verdict(output, "clock_tree"), output


def test_flat_timing_estimate_never_passes(tmp_path):
    status, output = run("check_flat_timing.py", *timing_arguments("mini_func", parasitics=False), "--out", tmp_path)
    assert status == 1 and "estimate only" in verdict(output, "flat_timing"), output


# SCAN SHIFT
def scan_arguments(netlist, chains="scan_mini.chains", hold="test_mode=1,scan_en=1"):
    return ["--netlist", f"{CASES}/scan/{netlist}", "--top", "scan_mini", "--chains", f"{CASES}/scan/{chains}",
            "--hold", hold]


def test_scan_shift_good(tmp_path):
    status, output = run("check_scan_shift.py", *scan_arguments("scan_mini.v"), "--out", tmp_path)
    assert status == 0 and "scan_shift PASS: 2 of 2 chains" in verdict(output, "scan_shift"), output


def test_scan_shift_broken_chain(tmp_path):
    status, output = run("check_scan_shift.py", *scan_arguments("scan_mini_broken.v"), "--out", tmp_path)
    assert status == 1 and "scan_shift FAIL: 1 of 2 chains differ (scan_out[0])" in verdict(output, "scan_shift"), output


def test_scan_shift_wrong_inversions(tmp_path):
    chains = (tmp_path / "wrong.chains")
    chains.write_text(open(f"{CASES}/scan/scan_mini.chains").read().replace("inversions=3", "inversions=2"))
    arguments = scan_arguments("scan_mini.v")
    arguments[arguments.index("--chains") + 1] = chains
    status, output = run("check_scan_shift.py", *arguments, "--out", tmp_path / "run")
    assert status == 1 and "(scan_out[1])" in verdict(output, "scan_shift"), output


def test_scan_shift_without_scan_enable(tmp_path):
    status, output = run("check_scan_shift.py", *scan_arguments("scan_mini.v", hold="test_mode=1,scan_en=0"),
                         "--out", tmp_path)
    assert status == 1 and "2 of 2 chains differ" in verdict(output, "scan_shift"), output


# RESET AND MEMORY BIST
def test_reset_known_rtl(tmp_path):
    status, output = run("check_top_sim.py", "--check", "reset", "--out", tmp_path)
    assert status == 0 and "reset_known PASS" in verdict(output, "reset_known"), output


def test_reset_known_bad(tmp_path):
    status, output = run("check_top_sim.py", "--check", "reset", "--replace",
                         "rtl/abe_top.sv=tests/cases/checks/sim/abe_top_unknown.sv", "--out", tmp_path)
    assert status == 1 and "reset_known FAIL" in verdict(output, "reset_known"), output


def test_mbist_rtl(tmp_path):
    status, output = run("check_top_sim.py", "--check", "mbist", "--out", tmp_path)
    assert status == 0 and "mbist PASS" in verdict(output, "mbist"), output


def test_mbist_stuck_bit(tmp_path):
    status, output = run("check_top_sim.py", "--check", "mbist", "--replace",
                         "rtl/macros/fakeram7_64x256.sv=tests/cases/checks/sim/fakeram7_64x256_stuck.sv", "--out", tmp_path)
    assert status == 1 and "mbist FAIL: mbist_fail is 1" in verdict(output, "mbist"), output


def test_mbist_missing_netlist(tmp_path):
    status, output = run("check_top_sim.py", "--check", "mbist", "--netlist", tmp_path / "none.v", "--out", tmp_path)
    assert status == 1 and "missing" in verdict(output, "mbist"), output


# VIRUS HAND-OFF
def virus_run(folder, run="test=virus", line='set "::so::activity(u_tile\\[0\\].u_tile.kv_load_valid)" {2.5e+07 0.1}'):
    (folder / "activity").mkdir(parents=True)
    power = {"status": "pass",
             "items": [{"name": "annotated", "status": "pass", "text": "100 %"},
                       {"name": "total", "status": "pass", "text": "163.9 mW on the run %s, mode func, corner TT" % run}],
             "notes": ["activity is counted from 20070 to 44155 ns of the run's 62268.6"]}
    (folder / "report.json").write_text(json.dumps({"checks": {"power": power}}))
    (folder / "activity" / "activity.tcl").write_text(
        'set "::so::activity(core_clk)" {1.70069e+09 0.5}\n' + line + "\nforeach {objects setter} {} {\n}\n")
    return ["--run", folder, "--level", "abe_top", "--out", folder / "activity.tsv"]


def test_virus_handoff_good(tmp_path):
    status, output = run("virus_handoff.py", *virus_run(tmp_path))
    assert status == 0 and "abe_top, 2 pins, 20070 to 44155 ns, 163.9 mW" in output, output
    table = (tmp_path / "activity.tsv").read_text().splitlines()
    assert table[3] == "core_clk\t1.70069e+09\t0.5" and table[4].startswith("u_tile[0].u_tile.kv_load_valid\t"), table


def test_virus_handoff_workload_run(tmp_path):
    status, output = run("virus_handoff.py", *virus_run(tmp_path, run="test=workload"))
    assert status == 1 and "not the virus" in output, output


def test_virus_handoff_unparsed(tmp_path):
    status, output = run("virus_handoff.py", *virus_run(tmp_path, line='set "::so::activity(x)" {fast}'))
    assert status == 1 and "unread line" in output, output


def test_virus_handoff_missing(tmp_path):
    status, output = run("virus_handoff.py", "--run", tmp_path / "none", "--level", "abe_top", "--out", tmp_path / "x.tsv")
    assert status != 0, output


# REGISTER BANKS
def test_register_banks_truncated_activity(tmp_path):
    (tmp_path / "top.v").write_text("module abe_tile ();\nendmodule\n")
    (tmp_path / "activity.tcl").write_text('set "::so::activity(core_clk)" {1.7e+09 0.5}\nset "::so::activity(\n')
    (tmp_path / "instances.tsv").write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    status, output = run("register_banks.py", "--level", "abe_tile", "--netlist", tmp_path / "top.v",
                         "--activity", tmp_path / "activity.tcl", "--instances", tmp_path / "instances.tsv",
                         "--output", tmp_path / "banks")
    assert status == 1 and "register_banks FAIL" in output, output


# CELL AREA
def area_def(path, extra=""):
    rows = "\n".join("ROW ROW_%d asap7sc7p5t 0 %d FS DO 200 BY 1 STEP 54 0 ;" % (r, 270 * r) for r in range(10))
    parts = ["    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
             "    - u_next SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;",
             "    - _1_ NAND2x2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;",
             "    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;",
             "    - input1 BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;",
             "    - clkbuf_leaf_0_core_clk BUFx8_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;",
             "    - rebuffer1 BUFx3_ASAP7_75t_R + PLACED ( 9000 0 ) N ;" + extra,
             "    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;"]
    nets = ["    - q ( u_flop QN ) ( hold1 A ) ;", "    - q_hold ( hold1 Y ) ( u_next SI ) ;",
            "    - din ( PIN din ) ( input1 A ) ;", "    - din_buf ( input1 Y ) ( u_flop D ) ;"]
    path.write_text("VERSION 5.8 ;\nDESIGN abe_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( 10800 2700 ) ;\n%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\n"
                    "NETS %d ;\n%s\nEND NETS\nEND DESIGN\n"
                    % (rows, len(parts), "\n".join(parts), len(nets), "\n".join(nets)))


def area_netlist(path):
    path.write_text("module abe_tile (din);\n  input din;\n  DFFHQNx1_ASAP7_75t_R u_flop (.D(din));\n"
                    "  DFFHQNx1_ASAP7_75t_R u_next (.D(din));\n  NAND2xp5_ASAP7_75t_R _1_ (.A(din));\nendmodule\n")


def test_cell_area_classes(tmp_path):
    area_def(tmp_path / "tile.def")
    area_netlist(tmp_path / "tile.v")
    status, output = run("cell_area.py", "--def", tmp_path / "tile.def", "--netlist", tmp_path / "tile.v")
    lines = {}
    for line in output.splitlines():
        lines.setdefault(line.split("  ")[0].strip(), line.split())
    assert status == 0, output
    assert lines["flops and clock gates"][-3] == "2", output
    assert lines["hold buffers"][-3] == "1" and "scan hop" in output, output
    assert lines["port buffers"][-3] == "1" and "din" in output, output
    assert lines["upsizing by repair"][-3] == "1", output


def test_cell_area_unknown_cell(tmp_path):
    area_def(tmp_path / "tile.def", "\n    - u_odd NOSUCHCELL + PLACED ( 0 540 ) N ;")
    area_netlist(tmp_path / "tile.v")
    status, output = run("cell_area.py", "--def", tmp_path / "tile.def", "--netlist", tmp_path / "tile.v")
    assert status == 1 and "no LEF size for NOSUCHCELL" in output, output


# ECO CONES
ECO_LIBERTY = """library (eco) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }
}
"""

# The start holds registers a and out, with out reading a through a buffer
# tree. The new netlist adds register count, which out now also reads.
ECO_START = """module top(clk, en, scan_en, d);
  input clk;
  input en;
  input scan_en;
  input d;
  BUFx2_ASAP7_75t_R inbuf (.A(d), .Y(d_buf));
  SDFHx1_ASAP7_75t_R \\a$_DFF_P_  (.CLK(clk), .D(d_buf), .QN(a_qn), .SE(scan_en), .SI(d_buf));
  INVx1_ASAP7_75t_R old_inv (.A(a_qn), .Y(old_d));
  BUFx2_ASAP7_75t_R tree (.A(old_d), .Y(old_d_buf));
  SDFHx1_ASAP7_75t_R \\out$_DFF_P_  (.CLK(clk), .D(old_d_buf), .QN(out_qn), .SE(scan_en), .SI(a_qn));
endmodule
"""

ECO_NEW = """module top(clk, en, scan_en, d);
  input clk;
  input en;
  input scan_en;
  input d;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \\a$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(a_qn)
  );
  DFFHQNx1_ASAP7_75t_R \\count$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(count_qn)
  );
  AND2x2_ASAP7_75t_R g1 (
    .A(en),
    .B(count_qn),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R g2 (
    .A(a_qn),
    .Y(a_q)
  );
  OR2x2_ASAP7_75t_R g3 (
    .A(a_q),
    .B(count_qn),
    .Y(n3)
  );
  DFFHQNx1_ASAP7_75t_R \\out$_DFF_P_  (
    .CLK(clk),
    .D(n3),
    .QN(out_qn)
  );
endmodule
"""


def eco_cones(tmp_path, new=ECO_NEW, start=ECO_START, beside="a$_DFF_P_"):
    (tmp_path / "cells.lib").write_text(ECO_LIBERTY)
    (tmp_path / "new.v").write_text(new)
    (tmp_path / "start.v").write_text(start)
    status, output = run("eco_cones.py", "--new", tmp_path / "new.v", "--start", tmp_path / "start.v",
                         "--liberty", tmp_path / "cells.lib", "--prefix", "eco_", "--beside", beside,
                         "--clock", "clk", "--scan-enable", "scan_en",
                         "--out", tmp_path / "edits.tcl", "--report", tmp_path / "cones.txt")
    edits = (tmp_path / "edits.tcl").read_text() if status == 0 else ""
    return status, output, edits


def test_eco_cones_copy(tmp_path):
    status, output, edits = eco_cones(tmp_path)
    assert status == 0, output
    assert "1 new registers, 1 changed register pins" in output, output
    assert "eco_register {count$_DFF_P_} DFFHQNx1_ASAP7_75t_R" in edits, edits
    assert "eco_connect {count$_DFF_P_} CLK net {clk}" in edits, edits
    # The inverter on a's output has a twin in the start, and the AND reads
    # the input port behind its buffer.
    assert "INVx1" not in edits and "eco_cell {eco_0} AND2x2_ASAP7_75t_R" in edits, edits
    assert "eco_connect {eco_0} A net {en}" in edits, edits
    assert "eco_connect {eco_1} A net {old_d}" in edits, edits
    # The start's buffer tree in front of out stays, and its input moves.
    assert "eco_reconnect {tree} A new" in edits and "eco_reconnect {out$_DFF_P_}" not in edits, edits


def test_eco_cones_no_change(tmp_path):
    status, output, _ = eco_cones(tmp_path, new=ECO_START)
    assert status == 1 and "the new netlist adds no register" in output, output


# ECO NETS
def eco_def(path, routes):
    nets = "".join("    - %s ( a Y ) ( b A )\n      + ROUTED M2 ( %s 0 ) ( 100 0 ) ;\n" % (name, x)
                   for name, x in routes.items())
    path.write_text("VERSION 5.8 ;\nNETS %d ;\n%sEND NETS\nEND DESIGN\n" % (len(routes), nets))


def test_eco_nets_split(tmp_path):
    eco_def(tmp_path / "start.def", {"kept": 0, "edited": 0, "moved": 0, "gone": 0})
    eco_def(tmp_path / "final.def", {"kept": 0, "edited": 10, "moved": 20, "eco_net0": 0})
    (tmp_path / "changes.txt").write_text("added 1\nnets routed 2\n  edited\n  eco_net0\n")
    status, output = run("eco_nets.py", "--start", tmp_path / "start.def", "--final", tmp_path / "final.def",
                         "--changes", tmp_path / "changes.txt", "--out", tmp_path / "nets.txt")
    assert status == 0 and "1 new, 1 removed, 2 start nets rerouted, 1 of them detoured" in output, output
    assert "  detoured moved\n" in (tmp_path / "nets.txt").read_text()


def test_eco_nets_no_section(tmp_path):
    (tmp_path / "start.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    eco_def(tmp_path / "final.def", {"kept": 0})
    (tmp_path / "changes.txt").write_text("nets routed 1\n  kept\n")
    status, output = run("eco_nets.py", "--start", tmp_path / "start.def", "--final", tmp_path / "final.def",
                         "--changes", tmp_path / "changes.txt", "--out", tmp_path / "nets.txt")
    assert status == 1 and "has no NETS section" in output, output


# SPARE CELLS
# Two islands of the committed mix, 20 um apart, beside a buffer, a flop and
# an inverter between the ports a and y. Each change below spoils one thing
# in the layout, the netlist, the lock record or the configuration.
SPARE_PINS = {"SDFHx1": ("CLK D SE SI", "QN"), "ICGx3": ("ENA SE CLK", "GCLK"), "NAND2x1": ("A B", "Y"),
              "NOR2x1": ("A B", "Y"), "AND2x2": ("A B", "Y"), "AND2x4": ("A B", "Y"), "OR2x2": ("A B", "Y"),
              "AND3x1": ("A B C", "Y"), "AOI21x1": ("A1 A2 B", "Y"), "OAI21x1": ("A1 A2 B", "Y"),
              "XOR2x1": ("A B", "Y"), "XNOR2x1": ("A B", "Y"), "AO22x1": ("A1 A2 B1 B2", "Y"),
              "AO32x1": ("A1 A2 A3 B1 B2", "Y"), "OA332x1": ("A1 A2 A3 B1 B2 B3 C1 C2", "Y"),
              "INVx1": ("A", "Y"), "INVx4": ("A", "Y"), "BUFx2": ("A", "Y"), "BUFx4": ("A", "Y"),
              "TIEHIx1": ("", "H"), "TIELOx1": ("", "L")}
SPARE_CENTRES = {"i00": (10000, 5400), "i01": (30000, 5400)}


def spare_mix():
    rows = [line.split("\t") for line in open(os.path.join(ROOT, "flow", "common", "spare_mix.tsv")).read().splitlines()
            if line and not line.startswith("#") and not line.startswith("role")]
    return [(role, master, tie) for role, master, tie in rows]


def spare_case(folder, change=None):
    mix = spare_mix()
    cells = {}
    nets = {"a": [("PIN", "a")], "n_in": [], "n_q": [], "y": [("PIN", "y")], "clk": [("PIN", "clk")]}
    logic = [("u_in", "BUFx2_ASAP7_75t_R", 2000, 2700, {"A": "a", "Y": "n_in"}),
             ("u_flop", "DFFHQNx1_ASAP7_75t_R", 20000, 8100, {"CLK": "clk", "D": "n_in", "QN": "n_q"}),
             ("u_out", "INVx1_ASAP7_75t_R", 38000, 2700, {"A": "n_q", "Y": "y"})]
    if change == "far_cell":
        logic.append(("u_far", "INVx1_ASAP7_75t_R", 70000, 2700, {"A": "n_q"}))
    for name, master, x, y, pins in logic:
        cells[name] = [master, x, y, "N", "FIXED" if name == "u_far" else "PLACED", dict(pins)]
    plan = []
    for island, (cx, cy) in SPARE_CENTRES.items():
        for index, (role, master, tie) in enumerate(mix):
            name = "spare_%s_%s" % (island, role)
            tie_net = "spare_%s_%s_net" % (island, role if tie == "-" else tie)
            inputs, output = SPARE_PINS[master.split("_")[0]]
            pins = {pin: tie_net for pin in inputs.split()}
            if tie == "-":
                pins[output] = tie_net
            x = cx - 3024 + 540 * (index % 12)
            y = cy - 270 + 270 * (index // 12)
            cells[name] = [master, x, y, "FS" if index // 12 else "N", "FIXED", pins]
            plan.append((island, name, master, tie_net))
    placed = [(name, cells[name][0], island, cells[name][1], cells[name][2],
               {"N": "R0", "FS": "MX"}[cells[name][3]]) for island, name, _, _ in plan]
    islands = 2

    # The faults, each in the layout and the netlist alike unless it is a
    # layout fault.
    if change == "output_loaded":
        cells["spare_i00_buf2a"][5]["Y"] = "n_q"
    elif change == "missing":
        del cells["spare_i01_nand2"]
    elif change == "floating":
        del cells["spare_i00_and3"][5]["C"]
    elif change == "moved":
        cells["spare_i00_inv4"][1] += 216
    elif change == "resized":
        cells["spare_i00_and2"][0] = "AND2x4_ASAP7_75t_R"
        cells["spare_i00_and2"][5] = {"A": "spare_i00_tiehi_net", "B": "spare_i00_tiehi_net"}
    elif change == "island_count":
        islands = 3
    elif change == "clock_tree":
        cells["spare_i01_sdfh0"][5]["CLK"] = "clk"
    elif change == "unplanned":
        cells["spare_i02_inv1a"] = ["INVx1_ASAP7_75t_R", 25000, 5400, "N", "PLACED", {"A": "n_in"}]
    elif change == "placed_not_fixed":
        cells["spare_i01_xor2"][4] = "PLACED"

    for name, (master, x, y, orient, status, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    components = ["    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, x, y, orient)
                  for name, (master, x, y, orient, status, pins) in cells.items()]
    components.append("    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;")
    def_nets = ["    - %s %s + USE SIGNAL\n      + ROUTED M2 ( 100 135 ) ( 900 * )\n      NEW M3 ( 900 135 ) ( * 405 ) ;"
                % (net, " ".join("( %s %s )" % pair for pair in pairs)) for net, pairs in nets.items()]
    def_pins = ["    - %s + NET %s + DIRECTION %s + USE SIGNAL ;" % (port, port, "OUTPUT" if port == "y" else "INPUT")
                for port in ("a", "clk", "y")]
    def_text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nDESIGN abe_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                "DIEAREA ( 0 0 ) ( 40000 10800 ) ;\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nPINS 3 ;\n%s\nEND PINS\n"
                "NETS %d ;\n%s\nEND NETS\nEND DESIGN\n" % (len(components), "\n".join(components), "\n".join(def_pins),
                                                          len(def_nets), "\n".join(def_nets)))
    if change == "unparsed":
        def_text = def_text.replace("( spare_i00_tielo1 L )", "( spare_i00_tielo1 L")
    (folder / "6_final.def").write_text(def_text)

    wires = [net for net in nets if net not in ("a", "clk", "y")]
    lines = ["// routed netlist", "module abe_tile (a,", "    clk,", "    y);", " input a;", " input clk;",
             " output y;"] + [" wire %s;" % net for net in wires]
    for name, (master, x, y, orient, status, pins) in cells.items():
        if master.startswith("TAPCELL"):
            continue
        lines.append(" %s %s (%s);" % (master, name, ",\n    ".join(".%s(%s)" % pair for pair in sorted(pins.items()))))
    lines.append("endmodule")
    (folder / "6_final.v").write_text("\n".join(lines) + "\n")

    with open(folder / "spares_plan.tsv", "w") as out:
        out.write("# Spare cells as inserted\nisland\tcolumn\trow\tfield_x\tfield_y\tcentre_x\tcentre_y\tinstance\tmaster\ttie_net\n")
        for island, name, master, tie_net in plan:
            cx, cy = SPARE_CENTRES[island]
            out.write("%s\t%d\t0\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s\n" % (
                island, int(island[1:]), cx / 1000, cy / 1000, cx / 1000, cy / 1000, name, master, tie_net))
    with open(folder / "spares_placed.tsv", "w") as out:
        out.write("# Spare cells after detailed placement\ninstance\tmaster\tisland\tx\ty\torient\n")
        for name, master, island, x, y, orient in placed:
            out.write("%s\t%s\t%s\t%.3f\t%.3f\t%s\n" % (name, master, island, x / 1000, y / 1000, orient))
    (folder / "config.mk").write_text("export DESIGN_NAME = abe_tile\nexport ABE_SPARE_ISLANDS = %d\n" % islands)
    return ["--level", "abe_tile", "--def", folder / "6_final.def", "--netlist", folder / "6_final.v",
            "--plan", folder / "spares_plan.tsv", "--placed", folder / "spares_placed.tsv",
            "--config", folder / "config.mk", "--figures", folder / "figures.tsv"]


def test_spares_good(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path))
    line = verdict(output, "spares")
    assert status == 0 and line.startswith("spares PASS: abe_tile 48 spares in 2 islands of 24 cells"), output
    # Two flops and a clock gate in each island, and the flop between the
    # islands is the farthest cell.
    assert "clock pins tied 6 and 6 of 6" in line and "farthest cell 10.0 um from island i01 (u_flop" in line, output
    assert "verdict\tPASS" in (tmp_path / "figures.tsv").read_text()


def test_spares_output_loaded(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "output_loaded"))
    assert status == 1 and "DEF: spare_i00_buf2a output Y drives n_q" in verdict(output, "spares"), output
    assert "netlist: spare_i00_buf2a output Y drives n_q" in output, output


def test_spares_missing(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "missing"))
    assert status == 1 and "DEF: spare_i01_nand2 is missing" in verdict(output, "spares"), output
    assert "netlist: spare_i01_nand2 is missing" in output and "47 spares" in output, output


def test_spares_floating_input(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "floating"))
    assert status == 1 and "DEF: spare_i00_and3 input C is floating" in verdict(output, "spares"), output
    assert "netlist: spare_i00_and3 input C is floating" in output, output


def test_spares_moved(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "moved"))
    assert status == 1 and "DEF: spare_i00_inv4 at (9.892, 5.400) FS, fixed at (9.676, 5.400) FS" in output, output


def test_spares_resized(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "resized"))
    assert status == 1 and "DEF: spare_i00_and2 is AND2x4_ASAP7_75t_R, planned AND2x2_ASAP7_75t_R" in output, output
    assert "netlist: spare_i00_and2 is AND2x4_ASAP7_75t_R" in output, output


def test_spares_island_count(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "island_count"))
    assert status == 1 and "plan: 2 islands, the configuration's ABE_SPARE_ISLANDS is 3" in output, output


def test_spares_on_clock_tree(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "clock_tree"))
    assert status == 1 and "DEF: spare_i01_sdfh0 clock pin CLK is on clk, not its tie net" in output, output
    assert "DEF: net clk joins spare spare_i01_sdfh0 with u_flop, a port" in output and "tied 5 and 5 of 6" in output, output


def test_spares_unplanned(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "unplanned"))
    assert status == 1 and "DEF: instance spare_i02_inv1a (INVx1_ASAP7_75t_R) is not in the plan" in output, output
    assert "netlist: instance spare_i02_inv1a" in output, output


def test_spares_not_fixed(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "placed_not_fixed"))
    assert status == 1 and "DEF: spare_i01_xor2 is PLACED, not FIXED" in output, output


def test_spares_far_cell(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "far_cell"))
    assert status == 1 and "u_far is 40.0 um from its nearest island i01, over the bar of 27.5 um" in output, output


def test_spares_unparsed(tmp_path):
    status, output = run("check_spares.py", *spare_case(tmp_path, "unparsed"))
    assert status == 1 and "spares FAIL: abe_tile unreadable input:" in verdict(output, "spares"), output
    assert "unparsed connection" in output and "verdict\tFAIL" in (tmp_path / "figures.tsv").read_text()


def test_spares_missing_netlist(tmp_path):
    arguments = spare_case(tmp_path)
    (tmp_path / "6_final.v").unlink()
    status, output = run("check_spares.py", *arguments)
    assert status == 1 and "unreadable input: netlist" in verdict(output, "spares"), output


def test_spares_empty_plan(tmp_path):
    arguments = spare_case(tmp_path)
    (tmp_path / "spares_plan.tsv").write_text("island\tcolumn\trow\tfield_x\tfield_y\tcentre_x\tcentre_y\t"
                                              "instance\tmaster\ttie_net\n")
    status, output = run("check_spares.py", *arguments)
    assert status == 1 and "holds no row" in verdict(output, "spares"), output


def test_spare_list_and_summary(tmp_path):
    arguments = spare_case(tmp_path)
    run("check_spares.py", *arguments)
    status, output = run("spare_report.py", "list", "--level", "abe_tile", "--def", tmp_path / "6_final.def",
                         "--out", tmp_path / "list.tsv")
    lines = (tmp_path / "list.tsv").read_text().splitlines()
    assert status == 0 and lines[0].startswith("# Spare cells of abe_tile from ") and len(lines) == 50, output
    assert lines[1] == "instance\tcell\tx\ty\torient\tisland" and "spare_i00_and2\tAND2x2_ASAP7_75t_R\t" in lines[2]
    status, output = run("spare_report.py", "summary", "--tile-list", tmp_path / "list.tsv",
                         "--top-list", tmp_path / "list.tsv", "--tile-figures", tmp_path / "figures.tsv",
                         "--top-figures", tmp_path / "figures.tsv", "--out", tmp_path / "summary.rst")
    text = (tmp_path / "summary.rst").read_text()
    assert status == 0 and "SDFHx1_ASAP7_75t_R   2           4     4" in text, output


def test_spare_list_without_spares(tmp_path):
    (tmp_path / "empty.def").write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 1 ;\n"
                                        "    - u_inv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    status, output = run("spare_report.py", "list", "--level", "abe_tile", "--def", tmp_path / "empty.def",
                         "--out", tmp_path / "list.tsv")
    assert status == 1 and "holds no spare" in output and not (tmp_path / "list.tsv").exists(), output
