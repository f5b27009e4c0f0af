"""Pin table on small DEF files."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "pin_table.py"


def pin(name, layer, x, y, direction="INPUT"):
    shape = "( -12 -42 ) ( 12 42 )" if layer == "M5" else "( -42 -12 ) ( 42 12 )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} {shape}\n"
            f"        + FIXED ( {x} {y} ) N ;\n")


SIGNALS = [
    pin("data[0]", "M5", 2000, 9958),
    pin("data[1]", "M5", 3000, 9958),
    pin("last[0]", "M5", 3500, 9958),
    pin("valid[0]", "M5", 4000, 9958),
    pin("ready[0]", "M5", 5000, 9958, "OUTPUT"),
    pin("data[2]", "M5", 12000, 9958),
    pin("data[3]", "M5", 13000, 9958),
    pin("last[1]", "M5", 13500, 9958),
    pin("valid[1]", "M5", 14000, 9958),
    pin("ready[1]", "M5", 15000, 9958, "OUTPUT"),
    pin("clk", "M5", 10000, 42),
    pin("cfg", "M4", 42, 5000),
]

SUPPLY = """    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -19984 -144 ) ( 16 144 )
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -19984 -5144 ) ( 16 -4856 )
        + FIXED ( 19984 8000 ) N ;
"""


def layout(signals=SIGNALS, supply=SUPPLY):
    pins = "".join(signals) + supply
    return ("VERSION 5.8 ;\n"
            "DESIGN blk ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 20000 10000 ) ;\n"
            "COMPONENTS 0 ;\n"
            "END COMPONENTS\n"
            f"PINS {len(signals) + 1} ;\n"
            f"{pins}"
            "END PINS\n"
            "END DESIGN\n")


def run(tmp_path, text):
    path = tmp_path / "blk.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    print(result.stderr)
    print(result.stdout)
    return result


def rows(table):
    parsed = []
    for line in table.splitlines():
        text = line.strip()
        if text.startswith("* -"):
            parsed.append([text[3:].strip()])
        elif text.startswith("-") and parsed:
            parsed[-1].append(text[1:].strip())
    return parsed


def test_groups_by_edge(tmp_path):
    result = run(tmp_path, layout())
    assert result.returncode == 0
    table = rows(result.stdout)
    assert table[0] == ["Pins", "Edge", "Layer", "Width (um)", "Centres (um)", "Step (um)", "Count"]
    assert ["data[1:0]", "north", "M5", "0.024", "x 2.000 to 3.000", "1.000", "2"] in table
    assert ["data[3:2]", "north", "M5", "0.024", "x 12.000 to 13.000", "1.000", "2"] in table
    assert ["valid[0]", "north", "M5", "0.024", "x 4.000", "", "1"] in table
    assert ["clk", "south", "M5", "0.024", "x 10.000", "", "1"] in table
    assert ["cfg", "west", "M4", "0.024", "y 5.000", "", "1"] in table
    assert ["VDD", "horizontal straps", "M6", "0.288", "y 3.000 to 8.000", "5.000", "2"] in table
    assert "north edge, 10 pins in 8 groups" in result.stderr
    assert "11 rows written" in result.stderr


def test_truncated_def_fails(tmp_path):
    result = run(tmp_path, layout().split("END PINS")[0])
    assert result.returncode == 1
    assert "no complete PINS section" in result.stderr
    assert "no table written" in result.stderr
    assert result.stdout == ""


def test_bad_pin_statement_fails(tmp_path):
    signals = SIGNALS[:-1] + [pin("cfg", "M4", 42, 5000).replace("+ FIXED", "+ FIXD")]
    result = run(tmp_path, layout(signals))
    assert result.returncode == 1
    assert "pin cfg: unparsed keyword FIXD" in result.stderr


def test_pin_inside_the_die_fails(tmp_path):
    signals = SIGNALS[:-1] + [pin("cfg", "M4", 5000, 5000)]
    result = run(tmp_path, layout(signals))
    assert result.returncode == 1
    assert "1 signal pin off the die edges: cfg (inside)" in result.stderr
