"""How each of the project's own checks and reports treats the spare cells, on small inputs with spares."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import CELL_LEFS, PLATFORM, Checker, Def, read_lef_sizes  # noqa: E402

TIE = "spare_i00_tielo0_net"
SPARE_FLOP = "  SDFHx1_ASAP7_75t_R spare_i00_sdfh0 (.CLK({clock}), .D({tie}), .SE({scan_enable}), .SI({scan_in}){output});\n"
SPARE_GATE = "  ICGx3_ASAP7_75t_R spare_i00_icg (.CLK({clock}), .ENA({tie}), .SE({tie}));\n"


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def verdict(output, check):
    lines = [line for line in output.splitlines() if line.startswith(check + " ")]
    assert len(lines) == 1, output
    return lines[0]


def with_spares(text, lines, wires=()):
    """A netlist with a tie cell and the given spare lines added before endmodule."""
    added = "".join("  wire %s;\n" % wire for wire in (TIE,) + tuple(wires))
    added += "  TIELOx1_ASAP7_75t_R spare_i00_tielo0 (.L(%s));\n" % TIE
    added += "".join(lines)
    return text.replace("endmodule", added + "endmodule")


# CLOCK TREE
def timing_case(folder, flop_clock=TIE, gate_clock=TIE):
    tile = open(os.path.join(CASES, "timing", "mini_tile.v")).read()
    tile = with_spares(tile, [SPARE_FLOP.format(clock=flop_clock, tie=TIE, scan_enable=TIE, scan_in=TIE, output=""),
                              SPARE_GATE.format(clock=gate_clock, tie=TIE)])
    (folder / "tile.v").write_text(tile)
    timing = os.path.join(CASES, "timing")
    return ["--top", "mini_top", "--tile", "mini_tile", "--top-netlist", os.path.join(timing, "mini_top.v"),
            "--tile-netlist", folder / "tile.v", "--sdc", os.path.join(timing, "mini_func.sdc"), "--modes", "func",
            "--tile-count", 2, "--top-spef", os.path.join(timing, "mini_top.spef"),
            "--tile-spef", os.path.join(timing, "mini_tile.spef"), "--out", folder / "out"]


def test_clock_tree_counts_tied_spares(tmp_path):
    status, output = run("check_flat_timing.py", *timing_case(tmp_path))
    line = verdict(output, "clock_tree")
    assert status == 0 and "clock_tree PASS" in line, output
    # The tied spares are in neither tile's five register pins.
    assert "over 5 register clock pins" in line and "2 spare register clock pins on no clock" in line, output


def test_clock_tree_spare_flop_on_clock(tmp_path):
    status, output = run("check_flat_timing.py", *timing_case(tmp_path, flop_clock="ck"))
    line = verdict(output, "clock_tree")
    assert status == 1 and "clock_tree FAIL" in line, output
    assert "spare pin u_tile[0].u_tile/spare_i00_sdfh0/CLK on core_clk in func SS" in line, output


def test_clock_tree_spare_gate_on_clock(tmp_path):
    status, output = run("check_flat_timing.py", *timing_case(tmp_path, gate_clock="ck"))
    line = verdict(output, "clock_tree")
    assert status == 1 and "spare pin u_tile[1].u_tile/spare_i00_icg/CLK on core_clk" in line, output
    assert "flat_timing PASS" in verdict(output, "flat_timing"), output


# SCAN SHIFT
def scan_case(folder, netlist, length=2, inversions=3):
    (folder / "scan.v").write_text(netlist)
    (folder / "scan.chains").write_text("scan_in[0] scan_out[0] 3 clk\nscan_in[1] scan_out[1] %d clk inversions=%d\n"
                                        % (length, inversions))
    return ["--netlist", folder / "scan.v", "--top", "scan_mini", "--chains", folder / "scan.chains",
            "--hold", "test_mode=1,scan_en=1", "--out", folder / "run"]


def test_scan_shift_counts_spares(tmp_path):
    netlist = with_spares(open(os.path.join(CASES, "scan", "scan_mini.v")).read(),
                          [SPARE_FLOP.format(clock=TIE, tie=TIE, scan_enable=TIE, scan_in=TIE, output="")])
    status, output = run("check_scan_shift.py", *scan_case(tmp_path, netlist))
    line = verdict(output, "scan_shift")
    assert status == 0 and "spare scan flops on no chain: 1 in scan_mini" in line, output


def test_scan_shift_spare_in_chain(tmp_path):
    # The spare sits between g0 and g1, and the list gives the chain its
    # length and polarity, so the shift alone passes.
    netlist = open(os.path.join(CASES, "scan", "scan_mini.v")).read().replace(".SI(g0_qb)", ".SI(spare_q)")
    netlist = with_spares(netlist, [SPARE_FLOP.format(clock="clk", tie=TIE, scan_enable="scan_en", scan_in="g0_qb",
                                                      output=", .QN(spare_q)")],
                          wires=["spare_q"])
    status, output = run("check_scan_shift.py", *scan_case(tmp_path, netlist, length=3, inversions=4))
    line = verdict(output, "scan_shift")
    assert status == 1 and "2 of 2 chains shift their length" in line, output
    assert "spare scan_mini.spare_i00_sdfh0 takes SI from g0_qb" in line, output
    assert "spare scan_mini.spare_i00_sdfh0 drives spare_q" in line, output


# FLOORPLAN CHAINS AND UTILIZATION
def chain_def(path, spare_on_chain):
    rows = "\n".join("ROW ROW_%d asap7sc7p5t 0 %d FS DO 200 BY 1 STEP 54 0 ;" % (r, 270 * r) for r in range(10))
    parts = ["    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
             "    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;",
             "    - spare_i00_sdfh0 SDFHx1_ASAP7_75t_R + FIXED ( 4000 0 ) N ;",
             "    - spare_i00_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 6000 0 ) N ;"]
    pins = ["    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( 0 0 ) ( 10 10 ) + PLACED ( 0 0 ) N ;",
            "    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( 0 0 ) ( 10 10 ) + PLACED ( 100 0 ) N ;"]
    if spare_on_chain:
        nets = ["    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;", "    - n0 ( f0 QN ) ( spare_i00_sdfh0 SI ) ;",
                "    - n1 ( spare_i00_sdfh0 QN ) ( f1 SI ) ;",
                "    - %s ( spare_i00_tielo0 L ) ( spare_i00_sdfh0 CLK ) ;" % TIE]
    else:
        nets = ["    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;", "    - n0 ( f0 QN ) ( f1 SI ) ;",
                "    - %s ( spare_i00_tielo0 L ) ( spare_i00_sdfh0 CLK ) ( spare_i00_sdfh0 SI ) ;" % TIE]
    nets.append("    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) ;")
    path.write_text("VERSION 5.8 ;\nDESIGN abe_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( 10800 2700 ) ;\n%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\n"
                    "PINS %d ;\n%s\nEND PINS\nNETS %d ;\n%s\nEND NETS\nEND DESIGN\n"
                    % (rows, len(parts), "\n".join(parts), len(pins), "\n".join(pins), len(nets), "\n".join(nets)))


def floorplan_checker(path):
    sizes = read_lef_sizes([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS])
    return Checker("abe_tile", Def(str(path)), sizes, {})


def test_floorplan_chains_leave_spares_out(tmp_path):
    chain_def(tmp_path / "tile.def", spare_on_chain=False)
    checker = floorplan_checker(tmp_path / "tile.def")
    checker.chains()
    checker.utilization()
    (_, passed, figure), (_, _, utilization) = checker.results
    assert passed and figure == "1 chains, 2 flops, longest 2 of at most 400, 1 spare flops on no chain", figure
    assert "in 2 spares" in utilization, utilization


def test_floorplan_spare_on_chain(tmp_path):
    chain_def(tmp_path / "tile.def", spare_on_chain=True)
    checker = floorplan_checker(tmp_path / "tile.def")
    checker.chains()
    _, passed, figure = checker.results[0]
    assert not passed and "spare flops on a chain: spare_i00_sdfh0" in figure, figure


def utilization_def(path, flops, spares):
    rows = "\n".join("ROW ROW_%d asap7sc7p5t 0 %d FS DO 200 BY 1 STEP 54 0 ;" % (r, 270 * r) for r in range(10))
    names = ["u_flop%d" % i for i in range(flops)] + ["spare_i00_flop%d" % i for i in range(spares)]
    parts = ["    - %s DFFHQNx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (name, 1080 * (i % 10), 270 * (i // 10))
             for i, name in enumerate(names)]
    path.write_text("VERSION 5.8 ;\nDESIGN abe_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( 10800 2700 ) ;\n%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nEND DESIGN\n"
                    % (rows, len(parts), "\n".join(parts)))


def test_utilization_counts_spares(tmp_path):
    utilization_def(tmp_path / "tile.def", 56, 2)
    status, output = run("check_utilization.py", "--level", "abe_tile", "--def", tmp_path / "tile.def")
    line = verdict(output, "utilization")
    assert status == 0 and "abe_tile 58.0%" in line and "0.6 um2 of them in 2 spares" in line, output


def test_utilization_over_with_spares(tmp_path):
    # 58 flops alone are on the target; four spares take the tile 4 points over.
    utilization_def(tmp_path / "tile.def", 58, 4)
    status, output = run("check_utilization.py", "--level", "abe_tile", "--def", tmp_path / "tile.def")
    line = verdict(output, "utilization")
    assert status == 1 and "FAIL: abe_tile 62.0%" in line and "1.2 um2 of them in 4 spares" in line, output


# SLVT SHARE
def vt_netlist(path, spare_flavour):
    lines = ["module abe_tile(a);", "  input a;"]
    for index in range(10):
        lines.append("  INVx1_ASAP7_75t_%s u_inv%d (.A(a));" % ("SL" if index < 3 else "R", index))
    lines.append("  INVx1_ASAP7_75t_%s spare_i00_inv1a (.A(%s));" % (spare_flavour, TIE))
    lines.append("  TIELOx1_ASAP7_75t_%s spare_i00_tielo0 (.L(%s));" % (spare_flavour, TIE))
    path.write_text("\n".join(lines + ["endmodule", ""]))


def test_vt_mix_counts_spares(tmp_path):
    # 3 SLVT of 10 logic cells is 30%; with the two RVT spares it is 25%.
    vt_netlist(tmp_path / "tile.v", "R")
    status, output = run("check_vt_mix.py", "--tile", tmp_path / "tile.v")
    assert status == 0 and "vt_mix PASS: SLVT 25.00% (tile)" in verdict(output, "vt_mix"), output
    assert "counting 2 spares of which 0 SLVT" in output, output


def test_vt_mix_slvt_spares(tmp_path):
    vt_netlist(tmp_path / "tile.v", "SL")
    status, output = run("check_vt_mix.py", "--tile", tmp_path / "tile.v")
    assert status == 1 and "vt_mix FAIL: SLVT 41.67% (tile)" in verdict(output, "vt_mix"), output
    assert "counting 2 spares of which 2 SLVT" in output, output


# CELL AREA
def test_cell_area_spare_class(tmp_path):
    rows = "\n".join("ROW ROW_%d asap7sc7p5t 0 %d FS DO 200 BY 1 STEP 54 0 ;" % (r, 270 * r) for r in range(10))
    parts = ["    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
             "    - spare_i00_sdfh0 SDFHx1_ASAP7_75t_R + FIXED ( 2000 0 ) N ;",
             "    - spare_i00_buf2a BUFx2_ASAP7_75t_R + FIXED ( 4000 0 ) N ;",
             "    - spare_i00_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 5000 0 ) N ;",
             "    - u_spare_count BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;"]
    (tmp_path / "tile.def").write_text(
        "VERSION 5.8 ;\nDESIGN abe_tile ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10800 2700 ) ;\n"
        "%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n" % (rows, len(parts), "\n".join(parts)))
    (tmp_path / "tile.v").write_text("module abe_tile ();\n  DFFHQNx1_ASAP7_75t_R u_flop (.D(d));\nendmodule\n")
    status, output = run("cell_area.py", "--def", tmp_path / "tile.def", "--netlist", tmp_path / "tile.v")
    counts = {}
    for line in output.splitlines():
        counts.setdefault(line.split("  ")[0].strip(), line.split())
    assert status == 0, output
    assert counts["spare cells"][-3] == "3" and counts["flops and clock gates"][-3] == "1", output
    # Only the prefix marks a spare.
    assert counts["timing repair buffers"][-3] == "1", output


# REGISTER BANKS
BANK_NETLIST = """module abe_tile (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk, qn, en_n, next;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  INVx1_ASAP7_75t_R u_en_n (.A(en), .Y(en_n));
  INVx1_ASAP7_75t_R u_q (.A(qn), .Y(q));
  AO22x1_ASAP7_75t_R u_hold (.A1(en), .A2(d), .B1(en_n), .B2(q), .Y(next));
  DFFHQNx1_ASAP7_75t_R \\u_bank.value$_DFF_P_  (.CLK(clk), .D(next), .QN(qn));
endmodule
"""

BANK_ACTIVITY = """set "::so::activity(clk)" {1.7e+09 0.5}
set "::so::activity(en)" {1.0e+08 0.25}
set "::so::activity(d)" {4.0e+08 0.5}
set "::so::activity(u_gate/GCLK)" {4.0e+08 0.12}
set "::so::activity(u_en_n/Y)" {1.0e+08 0.75}
set "::so::activity(u_q/Y)" {1.0e+08 0.5}
set "::so::activity(u_hold/Y)" {2.0e+08 0.5}
set "::so::activity(u_bank.value$_DFF_P_/QN)" {1.0e+08 0.5}
set "::so::activity(u_bank.value$_DFF_P_/CLK)" {1.7e+09 0.5}
set "::so::activity(spare_i00_tielo0/L)" {0 0}
foreach {objects setter} {} {
}
"""


def test_register_banks_leave_spares_out(tmp_path):
    netlist = with_spares(BANK_NETLIST, [SPARE_FLOP.format(clock=TIE, tie=TIE, scan_enable=TIE, scan_in=TIE, output=""),
                                         SPARE_GATE.format(clock=TIE, tie=TIE)])
    (tmp_path / "tile.v").write_text(netlist)
    (tmp_path / "activity.tcl").write_text(BANK_ACTIVITY)
    (tmp_path / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "u_bank.value$_DFF_P_\tDFFHQNx1_ASAP7_75t_R\t0\t0\t0\t2e-06\n"
        "u_gate\tICGx1_ASAP7_75t_R\t0\t0\t0\t1e-06\n"
        "spare_i00_icg\tICGx3_ASAP7_75t_R\t0\t0\t0\t0\n"
        "spare_i00_sdfh0\tSDFHx1_ASAP7_75t_R\t0\t0\t0\t0\n")
    status, output = run("register_banks.py", "--level", "abe_tile", "--netlist", tmp_path / "tile.v",
                         "--activity", tmp_path / "activity.tcl", "--instances", tmp_path / "instances.tsv",
                         "--output", tmp_path / "banks", "--jobs", 1)
    assert status == 0, output
    assert "abe_tile: 1 flops, 1 in 1 hold banks" in output and "0 unanalyzed" in output, output
    # The idle spare gate would halve the mean gate power.
    assert "1 clock gates at 0.0010 mW each" in output, output
    assert "abe_tile: 2 spare flops and clock gates left out" in output, output


# RESET CHECK ON A NETLIST
TOP_PORTS = [("input", "core_clk", 1), ("input", "core_rst_n", 1), ("input", "fab_clk", 1), ("input", "fab_rst_n", 1),
             ("input", "link_in_valid", 1), ("output", "link_in_ready", 1), ("input", "link_in_data", 64),
             ("output", "link_out_valid", 1), ("input", "link_out_ready", 1), ("output", "link_out_data", 64),
             ("input", "test_mode", 1), ("input", "scan_en", 1), ("input", "scan_in", 176), ("output", "scan_out", 176),
             ("input", "mbist_en", 1), ("output", "mbist_done", 1), ("output", "mbist_fail", 1)]


def stand_in_top(path, spare_drives_fail):
    """A structural abe_top whose control outputs are tied low, with one spare flop."""
    lines = ["module abe_top (%s);" % ", ".join(name for _, name, _ in TOP_PORTS)]
    for direction, name, width in TOP_PORTS:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines += ["  wire zero;", "  TIELOx1_ASAP7_75t_R u_zero (.L(zero));", "  assign link_in_ready = zero;",
              "  assign link_out_valid = zero;", "  assign mbist_done = zero;", "  assign link_out_data = 64'b0;",
              "  assign scan_out = 176'b0;",
              "  assign mbist_fail = %s;" % ("spare_q" if spare_drives_fail else "zero"), "endmodule", ""]
    output = ", .QN(spare_q)" if spare_drives_fail else ""
    path.write_text(with_spares("\n".join(lines), [SPARE_FLOP.format(clock=TIE, tie=TIE, scan_enable=TIE, scan_in=TIE, output=output)],
                                wires=["spare_q"] if spare_drives_fail else []))


def test_reset_known_spare_stays_unknown(tmp_path):
    stand_in_top(tmp_path / "top.v", spare_drives_fail=False)
    status, output = run("check_top_sim.py", "--check", "reset", "--netlist", tmp_path / "top.v", "--out", tmp_path)
    assert status == 0 and "reset_known PASS" in verdict(output, "reset_known"), output
    assert "spare flops, left unknown and not sampled: 1 in abe_top" in output, output


def test_reset_known_spare_on_output(tmp_path):
    stand_in_top(tmp_path / "top.v", spare_drives_fail=True)
    status, output = run("check_top_sim.py", "--check", "reset", "--netlist", tmp_path / "top.v", "--out", tmp_path)
    assert status == 1 and "reset_known FAIL" in verdict(output, "reset_known"), output
