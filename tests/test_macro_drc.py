# ============================================================================
# test_macro_drc.py   scripts/macro_drc.py on small layouts
# ============================================================================
# Each test draws a macro of two metals and a via, places it in a top cell,
# adds wires of its own around or over it, and runs the check on the GDS.

import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "macro_drc.py"

if shutil.which("klayout") is None:
    pytest.fail("klayout is not on PATH, so the macro DRC check cannot run", pytrace=False)

MET1, VIA, MET2, MET3 = (68, 20), (68, 44), (69, 20), (70, 20)


def um(value):
    return int(round(value * 1000))


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


def write_layout(path, top_shapes):
    # A 20 x 20 um macro (a met3 plate) with one via between two small
    # plates, placed at (10, 10)
    layout = db.Layout()
    layout.dbu = 0.001
    macro = layout.create_cell("sky130_sram_test")
    macro.shapes(layout.layer(*MET3)).insert(box(0, 0, 20, 20))
    macro.shapes(layout.layer(*MET1)).insert(box(4, 4, 8, 8))
    macro.shapes(layout.layer(*VIA)).insert(box(5, 5, 5.15, 5.15))
    macro.shapes(layout.layer(*MET2)).insert(box(4, 4, 8, 8))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(um(10), um(10))))
    for layer, shape in top_shapes:
        top.shapes(layout.layer(*layer)).insert(shape)
    layout.write(str(path))


def run_check(tmp_path, top="top"):
    # Paths relative to the case's folder, as the make targets give them
    done = subprocess.run([sys.executable, str(SCRIPT), "--gds", "case.gds", "--top", top,
                           "--out", "out/check", "--macro", "sky130_sram_*", "--jobs", "2"],
                          capture_output=True, text=True, cwd=tmp_path)
    return done.returncode, done.stdout + done.stderr


def test_wire_beside_the_macro_passes(tmp_path):
    # A met1 wire well clear of the macro
    write_layout(tmp_path / "case.gds", [(MET1, box(0, 0, 40, 0.5))])
    code, text = run_check(tmp_path)
    assert code == 0, text
    assert text.strip().splitlines()[-1].startswith("PASS 0 markers inside 1 macros")


def test_via_over_the_macro_via_fails(tmp_path):
    # A router via that half overlaps the macro's own via: the merged cut is
    # not a rectangle (via.1a), as where a route crosses an SRAM
    write_layout(tmp_path / "case.gds", [(VIA, box(15.08, 15.05, 15.23, 15.2)),
                                         (MET1, box(14.9, 14.9, 15.4, 15.4))])
    code, text = run_check(tmp_path)
    assert code == 1, text
    assert "via.1a " in text
    assert text.strip().splitlines()[-1].startswith("FAIL")


def test_pin_shapes_count_as_metal(tmp_path):
    # A met2 pin shape (datatype 16) 0.05 um from the macro's met2 plate
    # breaks met2 spacing once it is counted as metal
    write_layout(tmp_path / "case.gds", [((69, 16), box(18.05, 14, 18.5, 18))])
    code, text = run_check(tmp_path)
    assert code == 1, text
    assert "  m2." in text


def test_missing_top_cell_cannot_run(tmp_path):
    write_layout(tmp_path / "case.gds", [])
    code, text = run_check(tmp_path, top="nowhere")
    assert code == 2, text
    assert "no cell nowhere" in text


def test_def_names_the_macro(tmp_path):
    write_layout(tmp_path / "case.gds", [])
    (tmp_path / "case.def").write_text(
        "UNITS DISTANCE MICRONS 1000 ;\n"
        "COMPONENTS 1 ;\n"
        "    - u_bank.u_macro sky130_sram_test + FIXED ( 10000 10000 ) N ;\n"
        "END COMPONENTS\n")
    done = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(tmp_path / "case.gds"), "--top", "top",
                           "--def", str(tmp_path / "case.def"), "--out", str(tmp_path / "out")],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stdout + done.stderr
    assert done.stdout.startswith("u_bank.u_macro ")
