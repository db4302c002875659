# Spare checks of the floorplan check on small layouts

import check_floorplan

COMPONENTS = """
- clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- spare_0_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
- spare_0_NAND2x1 NAND2x1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
"""

NETS = """
- clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
- clock_leaf ( clock_buffer Y ) ( flop_0 CLK ) ( SPARE_CLOCK ) + USE CLOCK ;
- chain_in ( PIN scan_in[0] ) ( flop_0 SI ) ;
- chain_link ( flop_0 QN ) ( spare_0_SDFHx1 SI ) ;
- chain_out ( spare_0_SDFHx1 QN ) ( PIN scan_out[0] ) ;
- spare_low_0 ( spare_tie_0 L ) ( spare_0_SDFHx1 D ) ( spare_0_NAND2x1 A ) ( spare_0_NAND2x1 B ) ( SPARE_TIED )
  + ROUTED M2 ( 0 810 ) ( 100 * ) WIRE_M1 ;
"""


def write_def(path, spare_clock_tied=False, m1_wire=False):
    nets = NETS.replace("( SPARE_CLOCK )", "" if spare_clock_tied else "( spare_0_SDFHx1 CLK )")
    nets = nets.replace("( SPARE_TIED )", "( spare_0_SDFHx1 CLK )" if spare_clock_tied else "")
    nets = nets.replace("WIRE_M1", "NEW M1 ( 0 810 ) ( 0 900 )" if m1_wire else "NEW M1 ( 0 810 ) VIA12")
    path.write_text(f"""VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;{COMPONENTS}END COMPONENTS
PINS 0 ;
END PINS
NETS 6 ;{nets}END NETS
END DESIGN
""")
    return str(path)


def run_checks(path, routed=False):
    units, die, components, pins, nets = check_floorplan.parse_def(path)
    placed = {c["name"]: c for c in components}
    failures = []
    check_floorplan.check_spares(placed, nets, "clk", failures)
    if routed:
        check_floorplan.check_m1(path, placed, nets, None, failures)
    return failures


def test_spare_on_tree_and_chain_passes(tmp_path):
    assert run_checks(write_def(tmp_path / "good.def"), routed=True) == []


def test_tied_spare_clock_fails(tmp_path):
    failures = run_checks(write_def(tmp_path / "tied.def", spare_clock_tied=True))
    assert any("not on the ungated tree" in failure for failure in failures)


def test_m1_wire_on_spare_net_fails(tmp_path):
    failures = run_checks(write_def(tmp_path / "m1.def", m1_wire=True), routed=True)
    assert any("M1 wires" in failure for failure in failures)
