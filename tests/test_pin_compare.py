"""Pin comparison of b0 with a0 on small DEF files."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "pin_compare.py"

SETTINGS = """
set revision $::env(REV)
set b0_strip 0.540
"""

A0 = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 10000 9000 ) N ;
    - north_a + NET north_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 9958 ) N ;
    - north_b + NET north_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 9958 ) N ;
    - south_a + NET south_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - west_a + NET west_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - east_a + NET east_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 5000 ) N ;
END PINS
END DESIGN
"""

B0 = (A0.replace("( 20000 10000 )", "( 20000 9460 )")
      .replace("( 2000 9958 )", "( 2000 9418 )")
      .replace("( 4000 9958 )", "( 4000 9418 )")
      .replace("( 10000 9000 )", "( 10000 8000 )"))


def run(tmp_path, a0=A0, b0=B0):
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "a0.def").write_text(a0)
    (tmp_path / "b0.def").write_text(b0)
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "blk", "--a0", str(tmp_path / "a0.def"),
                             "--b0", str(tmp_path / "b0.def"), "--settings", str(tmp_path / "settings.tcl")],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_strip_off_the_north_edge_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert "5 signal pins of a0 (1 east, 2 north, 1 south, 1 west), 1 supply pin left" in result.stdout
    assert "2 north pins in a0's order" in result.stdout
    assert "PIN COMPARE PASS blk" in result.stdout


def test_moved_south_pin_fails(tmp_path):
    result = run(tmp_path, b0=B0.replace("( 3000 42 )", "( 3144 42 )"))
    assert result.returncode == 1
    assert "south_a (south) moved" in result.stdout
    assert "PIN COMPARE FAIL blk (1 difference)" in result.stdout


def test_side_pin_moved_with_the_edge_fails(tmp_path):
    result = run(tmp_path, b0=B0.replace("( 42 5000 )", "( 42 4460 )"))
    assert result.returncode == 1
    assert "west_a (west) moved" in result.stdout


def test_north_pin_off_its_x_fails(tmp_path):
    result = run(tmp_path, b0=B0.replace("( 2000 9418 )", "( 2144 9418 )"))
    assert result.returncode == 1
    assert "north_a (north) moved" in result.stdout


def test_north_pin_left_at_the_old_edge_fails(tmp_path):
    result = run(tmp_path, b0=B0.replace("( 2000 9418 )", "( 2000 9958 )"))
    assert result.returncode == 1
    assert "north_a (north) moved" in result.stdout


def test_north_pins_swapped_fail_on_order(tmp_path):
    swapped = (B0.replace("( 2000 9418 )", "( X )").replace("( 4000 9418 )", "( 2000 9418 )")
               .replace("( X )", "( 4000 9418 )"))
    result = run(tmp_path, b0=swapped)
    assert result.returncode == 1
    assert "north pins out of order from position 0: ['north_a', 'north_b'] in a0, ['north_b', 'north_a'] in b0" \
        in result.stdout


def test_wrong_outline_fails(tmp_path):
    result = run(tmp_path, b0=B0.replace("( 20000 9460 )", "( 20000 9400 )"))
    assert result.returncode == 1
    assert "die 20.000 x 9.400 um in b0, expected 20.000 x 9.460 um" in result.stdout


def test_missing_and_new_pins_fail(tmp_path):
    result = run(tmp_path, b0=B0.replace("- east_a + NET east_a", "- east_b + NET east_b"))
    assert result.returncode == 1
    assert "east_a (east) is missing in b0" in result.stdout
    assert "east_b is new in b0" in result.stdout


def test_unparsed_pin_fails(tmp_path):
    result = run(tmp_path, b0=B0.replace("+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 5000 )",
                                         "+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + ODD ( 42 5000 )"))
    assert result.returncode == 2
    assert "unparsed keyword ODD" in result.stdout
    assert "PIN COMPARE FAIL blk" in result.stdout


def test_missing_layout_fails(tmp_path):
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "blk", "--a0", str(tmp_path / "none.def"),
                             "--b0", str(tmp_path / "none.def"), "--settings", str(tmp_path / "settings.tcl")],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert "can't open" in result.stdout
