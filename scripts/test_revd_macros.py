# Macro placement check on small layouts

import revd_macros


def write_def(path, macro_x=1080, orient="FN"):
    path.write_text(f"""VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- u_cache.u_sram.u_macro fakeram_256x128 + FIXED ( {macro_x} 2700 ) {orient} ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
""")
    return str(path)


def test_same_placement_passes(tmp_path):
    table = str(tmp_path / "macros.txt")
    revd_macros.write_table(write_def(tmp_path / "a.def"), "a", table)
    assert revd_macros.check(write_def(tmp_path / "b.def"), table) == []


def test_moved_macro_fails(tmp_path):
    table = str(tmp_path / "macros.txt")
    revd_macros.write_table(write_def(tmp_path / "a.def"), "a", table)
    failures = revd_macros.check(write_def(tmp_path / "b.def", macro_x=1134), table)
    assert any("u_cache.u_sram.u_macro is" in failure for failure in failures)


def test_flipped_macro_fails(tmp_path):
    table = str(tmp_path / "macros.txt")
    revd_macros.write_table(write_def(tmp_path / "a.def"), "a", table)
    assert revd_macros.check(write_def(tmp_path / "b.def", orient="N"), table) != []
