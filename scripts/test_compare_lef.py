# LEF comparison on a small block

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("compare_lef.py")

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 4.988 20 5.012 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.94 1 3.06 9 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 19.7 10 ;
  END
END block
"""

DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -4000 ) ( 60 4000 )
        + FIXED ( 3000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 19900 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 1000 ) ( * 9000 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_inv A ) + USE SIGNAL
      + ROUTED M4 ( 19900 5000 ) ( 12000 * ) VIA34
      NEW M3 ( 12000 5000 ) ( * 2000 ) VIA23
      NEW M2 ( 12000 2000 ) RECT ( -5 -9 23 9 ) ( 1100 * ) ;
END NETS
END DESIGN
"""


def run(tmp_path, lef=LEF, def_text=DEF):
    (tmp_path / "block.lef").write_text(lef)
    (tmp_path / "block.def").write_text(def_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "block.lef"), str(tmp_path / "block.def")],
                          capture_output=True, text=True)


def test_equal_views_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "2 pins with 2 shapes" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, lef=LEF.replace("RECT  19.8 4.988 20 5.012", "RECT  19.8 5.988 20 6.012"))
    assert result.returncode == 1
    assert "pin clk: shapes differ" in result.stdout


def test_wrong_direction_fails(tmp_path):
    result = run(tmp_path, lef=LEF.replace("DIRECTION INPUT", "DIRECTION OUTPUT"))
    assert result.returncode == 1
    assert "pin clk: direction OUTPUT in the LEF" in result.stdout


def test_missing_obstruction_fails(tmp_path):
    result = run(tmp_path, lef=LEF.replace("    LAYER M3 ;\n     RECT  0 0 20 10 ;\n", ""))
    assert result.returncode == 1
    assert "layer M3:" in result.stdout


def test_wire_under_pin_passes_and_outside_fails(tmp_path):
    result = run(tmp_path, def_text=DEF.replace("( 19900 5000 ) ( 12000 * )", "( 19950 5000 ) ( 12000 * )"))
    assert result.returncode == 0, result.stdout
    result = run(tmp_path, def_text=DEF.replace("( 19900 5000 ) ( 12000 * )", "( 19950 6000 ) ( 12000 * )"))
    assert result.returncode == 1
    assert "layer M4: 1 of" in result.stdout


def test_other_outline_fails(tmp_path):
    result = run(tmp_path, lef=LEF.replace("SIZE 20 BY 10", "SIZE 20 BY 12"))
    assert result.returncode == 1
    assert "outline" in result.stdout


def test_shape_past_outline_is_noted(tmp_path):
    result = run(tmp_path, lef=LEF.replace("RECT  0 0 20 10 ;\n    LAYER M2", "RECT  0 -0.023 20 10 ;\n    LAYER M2"))
    assert result.returncode == 0, result.stdout
    assert "1 LEF shapes reach past the outline, by up to 0.023 um" in result.stdout
