"""The floorplan check's top-level half: a missing layout and the channels between tiles."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import Checker, Def  # noqa: E402

TILE_SIZE = (126.144, 55.08)


def top_def(path, gap_um, blocked=True):
    """Two tiles side by side in one row, gap_um apart, with the channel under a placement blockage or not."""
    width = int(TILE_SIZE[0] * 1000)
    gap = int(gap_um * 1000)
    height = int(TILE_SIZE[1] * 1000)
    parts = ["    - u_tile_0 abe_tile + FIXED ( 0 0 ) FS ;",
             "    - u_tile_1 abe_tile + FIXED ( %d 0 ) S ;" % (width + gap)]
    blockages = ""
    if blocked:
        blockages = "BLOCKAGES 1 ;\n    - PLACEMENT RECT ( %d 0 ) ( %d %d ) ;\nEND BLOCKAGES\n" % (width, width + gap, height)
    path.write_text("VERSION 5.8 ;\nDESIGN abe_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( %d %d ) ;\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\n%sEND DESIGN\n"
                    % (2 * width + gap, 2 * height, len(parts), "\n".join(parts), blockages))


def two_row_def(path, gaps_um):
    """Two rows of two tiles, the south row first, each row's channel under a placement blockage."""
    width = int(TILE_SIZE[0] * 1000)
    height = int(TILE_SIZE[1] * 1000)
    parts = []
    blockages = []
    for row, gap_um in enumerate(gaps_um):
        gap = int(gap_um * 1000)
        y = row * (height + 20000)
        parts.append("    - u_tile_%d abe_tile + FIXED ( 0 %d ) N ;" % (2 * row, y))
        parts.append("    - u_tile_%d abe_tile + FIXED ( %d %d ) FN ;" % (2 * row + 1, width + gap, y))
        blockages.append("    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % (width, y, width + gap, y + height))
    path.write_text("VERSION 5.8 ;\nDESIGN abe_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( %d %d ) ;\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nBLOCKAGES %d ;\n%s\nEND BLOCKAGES\nEND DESIGN\n"
                    % (2 * width + 20000, 2 * height + 20000, len(parts), "\n".join(parts), len(blockages), "\n".join(blockages)))


def channels(path, grid=(1, 2)):
    checker = Checker("abe_top", Def(str(path)), {"abe_tile": TILE_SIZE}, {}, tile_grid=grid)
    checker.keepouts()
    return {name: (passed, figure) for name, passed, figure in checker.results}["keepouts.channels"]


def test_channel_within_limit(tmp_path):
    top_def(tmp_path / "top.def", 9.936)
    passed, figure = channels(tmp_path / "top.def")
    assert passed and figure == "1 channels between tiles, 9.936 to 9.936 um, at most 10 um, every one blocked", figure


def test_channel_too_wide(tmp_path):
    top_def(tmp_path / "top.def", 12.0)
    passed, figure = channels(tmp_path / "top.def")
    assert not passed and "wider than 10 um: u_tile_0-u_tile_1 12.000 um" in figure, figure


def test_channel_open(tmp_path):
    top_def(tmp_path / "top.def", 9.936, blocked=False)
    passed, figure = channels(tmp_path / "top.def")
    assert not passed and figure == "open: u_tile_0-u_tile_1", figure


def test_missing_top_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "abe_top",
                             "--def", str(tmp_path / "absent.def"), "--config", os.path.join(ROOT, "flow", "abe_top", "config.mk"),
                             "--tile-lef", str(tmp_path / "absent.lef")],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1, result.stdout
    assert "floorplan_abe_top FAIL: missing" in result.stdout, result.stdout


def test_channels_in_both_rows(tmp_path):
    two_row_def(tmp_path / "top.def", (9.936, 9.960))
    passed, figure = channels(tmp_path / "top.def", grid=(2, 2))
    assert passed and figure == "2 channels between tiles, 9.936 to 9.960 um, at most 10 um, every one blocked", figure


def test_channel_too_wide_in_second_row(tmp_path):
    two_row_def(tmp_path / "top.def", (9.936, 11.0))
    passed, figure = channels(tmp_path / "top.def", grid=(2, 2))
    assert not passed and "wider than 10 um: u_tile_2-u_tile_3 11.000 um" in figure, figure


def with_third_tile(path, x_um, y_um):
    """The two-tile row of top_def with a third tile added at (x, y)."""
    text = path.read_text()
    line = "    - u_tile_2 abe_tile + FIXED ( %d %d ) N ;" % (int(x_um * 1000), int(y_um * 1000))
    text = text.replace("COMPONENTS 2 ;", "COMPONENTS 3 ;").replace("\nEND COMPONENTS", "\n" + line + "\nEND COMPONENTS")
    path.write_text(text)


def test_tile_far_east_in_the_row(tmp_path):
    top_def(tmp_path / "top.def", 9.936)
    x = 2 * TILE_SIZE[0] + 9.936 + 30.0
    with_third_tile(tmp_path / "top.def", x, 0.0)
    passed, figure = channels(tmp_path / "top.def", grid=(1, 3))
    assert not passed and "wider than 10 um: u_tile_1-u_tile_2 30.000 um" in figure and "open: u_tile_1-u_tile_2" in figure, figure


def test_tiles_overlap(tmp_path):
    top_def(tmp_path / "top.def", 9.936)
    with_third_tile(tmp_path / "top.def", TILE_SIZE[0] + 9.936 + TILE_SIZE[0] - 1.0, 0.0)
    passed, figure = channels(tmp_path / "top.def", grid=(1, 3))
    assert not passed and "tiles overlap: u_tile_1-u_tile_2" in figure, figure


def test_tile_in_a_row_of_its_own(tmp_path):
    top_def(tmp_path / "top.def", 9.936)
    with_third_tile(tmp_path / "top.def", 0.0, 80.0)
    passed, figure = channels(tmp_path / "top.def", grid=(1, 3))
    assert not passed and "tiles by row [2, 1], planned 1 rows of 3" in figure, figure
