#!/usr/bin/env python3
"""Writes the inputs of the analog views check: a stand-in of the block and two defective views."""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent.parent / "scripts"))
import analog_views as views  # noqa: E402

NOTE = "tests/cases/analog_view_cases.py"
LANES = range(4)

# The block's clock figures (ps)
PERIOD = 937.5
SETUP_UNCERTAINTY = 28.125
HOLD_UNCERTAINTY = 10.0

# Stand-in figures
TX_ARRIVAL = 570.0
INSIDE = 1.0
PIN_CAPACITANCE = 1.0
TRANSITION = 20.0

TX_PORTS = [("tx_dq", 64), ("tx_dmi", 8), ("tx_par", 8), ("tx_oe", 1), ("tx_dly", 5)]
RX_PORTS = [("rx_dq", 64), ("rx_dmi", 8), ("rx_par", 8), ("rx_valid", 1)]


def standin(corner, kit):
    # SS keeps the latest TX change the budget allows and FF the earliest, each 1 ps inside, so
    # the SS session meets the setup budgets and the FF session the hold budgets with 1 ps.
    if corner == "ss":
        tx_delay = TX_ARRIVAL + PERIOD - SETUP_UNCERTAINTY - views.TX_SETUP - INSIDE
    else:
        tx_delay = TX_ARRIVAL + HOLD_UNCERTAINTY - views.TX_HOLD + INSIDE
    rx_setup = PERIOD - SETUP_UNCERTAINTY - views.RX_CLOCK_TO_OUTPUT - INSIDE
    rx_hold = -HOLD_UNCERTAINTY - INSIDE

    buses = [(f"{name}_l{lane}", width) for lane in LANES for name, width in TX_PORTS + RX_PORTS]
    lines = views.header(f"lobsterpot_phy_standin_{corner}", kit, NOTE)
    lines += views.bus_types(buses)
    lines += [
        "  /* Stand-in for the top's Liberty abstract, which the flow has not written yet. It has the",
        "     south-edge pins only and sits 1 ps inside every port budget of the block's functional",
        f"     constraints, with a mean clk_phy arrival of {TX_ARRIVAL:.10g} ps at the TX registers. Pin",
        "     capacitances and transitions are test figures, not the block's. */",
        "  cell (lobsterpot_phy) {",
        "    is_macro_cell : true;",
    ]
    for clock in ["clk_phy"] + [f"rdqs_div{lane}" for lane in LANES]:
        lines += [
            f"    pin ({clock}) {{",
            "      direction : input;",
            "      clock : true;",
            f"      capacitance : {PIN_CAPACITANCE:.10g};",
            "    }",
        ]
    for lane in LANES:
        for name, width in TX_PORTS:
            lines += views.pin_group(f"{name}_l{lane}", width)
            lines += [
                "      direction : output;",
                "      timing () {",
                '        related_pin : "clk_phy";',
                "        timing_type : rising_edge;",
                f'        cell_rise (scalar) {{ values ("{tx_delay:.10g}"); }}',
                f'        cell_fall (scalar) {{ values ("{tx_delay:.10g}"); }}',
                f'        rise_transition (scalar) {{ values ("{TRANSITION:.10g}"); }}',
                f'        fall_transition (scalar) {{ values ("{TRANSITION:.10g}"); }}',
                "      }",
                "    }",
            ]
        for name, width in RX_PORTS:
            lines += views.pin_group(f"{name}_l{lane}", width)
            lines += ["      direction : input;", f"      capacitance : {PIN_CAPACITANCE:.10g};"]
            lines += views.constraint("setup_rising", f"rdqs_div{lane}", rx_setup, 6)
            lines += views.constraint("hold_rising", f"rdqs_div{lane}", rx_hold, 6)
            lines.append("    }")
    lines += ["  }", "}"]
    path = HERE / f"lobsterpot_phy_standin_{corner}.lib"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    for corner in views.CORNERS:
        print(standin(corner, views.kit_figures(corner)))
    kit = views.kit_figures("ss")
    print(views.write_view(
        "lp_serializer", "ss", kit, HERE, setup=views.TX_SETUP + 15,
        note=f"{NOTE}, a serializer view 15 ps over its setup budget",
        name="lp_serializer_late_setup_ss.lib"))
    print(views.write_view(
        "lp_delay_line", "ss", kit, HERE, pins=[("tx_dly", 4)],
        note=f"{NOTE}, a delay line view with a 4-bit code",
        name="lp_delay_line_narrow_ss.lib"))


if __name__ == "__main__":
    main()
