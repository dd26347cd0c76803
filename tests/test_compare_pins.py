import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "compare_pins.py"

LEF = """MACRO pilotfish
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.0 0.72 20.2 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.0 49.28 40.2 50 ;
    END
  END irq
END pilotfish
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def reference(tmp_path, text=LEF):
    (tmp_path / "old.lef").write_text(text)
    assert run("dump", tmp_path / "old.lef", tmp_path / "pins.txt", "--note", "test").returncode == 0
    return tmp_path / "pins.txt"


def test_same_pins_pass(tmp_path):
    pins = reference(tmp_path)
    (tmp_path / "new.lef").write_text(LEF)
    result = run("check", tmp_path / "new.lef", pins)
    assert result.returncode == 0, result.stdout
    assert "PIN COMPARISON PASS: outline and 2 pins" in result.stdout
    assert "irq output SIGNAL Metal2 north" in pins.read_text()


def test_moved_pin_fails(tmp_path):
    pins = reference(tmp_path)
    (tmp_path / "new.lef").write_text(LEF.replace("RECT  40.0 49.28 40.2 50", "RECT  40.48 49.28 40.68 50"))
    result = run("check", tmp_path / "new.lef", pins)
    assert result.returncode == 1
    assert "only in the LEF: PIN irq" in result.stdout


def test_other_layer_or_outline_fails(tmp_path):
    pins = reference(tmp_path)
    (tmp_path / "new.lef").write_text(LEF.replace("LAYER Metal2", "LAYER Metal4"))
    assert run("check", tmp_path / "new.lef", pins).returncode == 1
    (tmp_path / "new.lef").write_text(LEF.replace("SIZE 100 BY 50", "SIZE 100 BY 60"))
    assert run("check", tmp_path / "new.lef", pins).returncode == 1


def test_missing_reference_fails(tmp_path):
    (tmp_path / "new.lef").write_text(LEF)
    result = run("check", tmp_path / "new.lef", tmp_path / "absent.txt")
    assert result.returncode == 1
    assert "PIN COMPARISON FAIL" in result.stdout
