"""The floorplan check must reject a turned macro, a cell inside a halo and a macro off its planned place.

Each test writes a small DEF with the six memories where the floorplan puts them and runs the check on it.
"""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"

# die 1674.72 x 1118.88 um, core from (4.80, 3.78); positions as the macro stage places them
MACROS = [
    ("u_cand_list.u_sram", "RM_IHPSG13_1P_256x32_c2_bm_bist", 4800, 996320, "N"),
    ("u_code_table.u_sram", "RM_IHPSG13_1P_256x16_c2_bm_bist", 441440, 996320, "N"),
    ("u_report_buf.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist", 885440, 996320, "N"),
    ("u_dwell_store.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", 845440, 831960, "N"),
    ("u_hyp_table.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist", 4800, 3780, "FS"),
    ("u_trig_table.u_sram", "RM_IHPSG13_1P_256x32_c2_bm_bist", 1253280, 3780, "FS"),
]

needs_tools = pytest.mark.skipif(
    shutil.which("openroad") is None or "PDK_ROOT" not in os.environ,
    reason="needs openroad and the PDK",
)


def write_def(path, orientations=None, cells=(), places=None):
    orientations = orientations or {}
    places = places or {}
    components = [
        f"- {name} {master} + FIXED ( {places.get(name, (x, y))[0]} {places.get(name, (x, y))[1]} ) "
        f"{orientations.get(name, orient)} ;"
        for name, master, x, y, orient in MACROS
    ]
    components += [f"- {name} sg13g2_inv_1 + PLACED ( {x} {y} ) N ;" for name, x, y in cells]
    path.write_text(
        "\n".join(
            [
                "VERSION 5.8 ;",
                'DIVIDERCHAR "/" ;',
                'BUSBITCHARS "[]" ;',
                "DESIGN pilotfish ;",
                "UNITS DISTANCE MICRONS 1000 ;",
                "DIEAREA ( 0 0 ) ( 1674720 1118880 ) ;",
                "ROW ROW_0 CoreSite 4800 3780 N DO 3469 BY 1 STEP 480 0 ;",
                "ROW ROW_293 CoreSite 4800 1111320 FS DO 3469 BY 1 STEP 480 0 ;",
                f"COMPONENTS {len(components)} ;",
                *components,
                "END COMPONENTS",
                "END DESIGN",
                "",
            ]
        )
    )


def run_check(def_path):
    result = subprocess.run(
        ["openroad", "-python", "-exit", str(SCRIPT), str(def_path), str(SETTINGS)],
        cwd=ROOT,
        capture_output=True,
        text=True,
        timeout=300,
    )
    return result.returncode, result.stdout


@needs_tools
def test_rotated_macro_fails(tmp_path):
    layout = tmp_path / "rotated.def"
    write_def(layout, orientations={"u_trig_table.u_sram": "E"})
    status, output = run_check(layout)
    assert status == 1
    assert "FAIL orientation u_trig_table.u_sram: R270" in output
    assert "PASS orientation u_hyp_table.u_sram: MX" in output


@needs_tools
def test_cell_in_halo_fails(tmp_path):
    layout = tmp_path / "halo.def"
    # 10 um below the pin edge of the report buffer, inside its 20 um halo
    write_def(layout, cells=[("stray", 1000000, 986320)])
    status, output = run_check(layout)
    assert status == 1
    assert "FAIL keep-outs: 1 cells inside a macro halo ['stray in the halo of u_report_buf.u_sram']" in output


@needs_tools
def test_planned_macros_pass_their_checks(tmp_path):
    layout = tmp_path / "planned.def"
    write_def(layout)
    status, output = run_check(layout)
    for name, *_ in MACROS:
        assert f"PASS orientation {name}" in output
        assert f"PASS pin edge {name}" in output
    assert "PASS keep-outs" in output
    for name, *_ in MACROS:
        assert f"PASS place {name.split('.')[0]}" in output


@needs_tools
def test_dwell_store_off_the_report_channel_fails(tmp_path):
    layout = tmp_path / "channel.def"
    # the dwell store 100 um below where a report buffer 72.56 um taller would end
    write_def(layout, places={"u_dwell_store.u_sram": (845440, 831960 - 72560)})
    status, output = run_check(layout)
    assert status == 1
    assert "FAIL place u_dwell_store: below_report_channel, top edge at 823.76, planned 896.32" in output, output
    assert "PASS place u_report_buf: north_east, as planned" in output
