#!/usr/bin/env python3
"""Flat timing bad case: lane.v, top.v, lane.spef and top.spef.

The lane's clock comes through 8 buffers, so its flops sit about 100 ps
from the mean arrival and its pin flop misses hold. Its output returns
through 60 buffers, which misses setup, and its SPEF lacks the loaded net
lane_in. A flop behind a clock gate whose SE is tied high gets no clock
arrival in OpenSTA.
"""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"
GATE = "ICGx1_ASAP7_75t_R"
CLOCK_STAGES = 8
DATA_STAGES = 60
HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "generated"
*VENDOR "tests/cases/flat_timing_bad/make_case.py"
*PROGRAM "make_case.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

"""


def flop(name, clock, data, output):
    return (f"  {FLOP} {name} (.CLK({clock}), .D({data}), .SE(1'b0), .SI(1'b0), "
            f".QN({output}));\n")


def buffer(name, data, output):
    return f"  {BUFFER} {name} (.A({data}), .Y({output}));\n"


def spef_net(name, driver, loads):
    """One net as a chain from its driver through its loads, 1 fF and 0.05 kohm a pin."""
    pins = [driver] + loads
    lines = [f"*D_NET {name} {len(pins):.1f}", "*CONN"]
    for pin, direction, cell in pins:
        if cell is None:
            lines.append(f"*P {pin} {direction}")
        else:
            lines.append(f"*I {pin} {direction} *D {cell}")
    lines.append("*CAP")
    for index, (pin, _, _) in enumerate(pins, 1):
        lines.append(f"{index} {pin} 1.0")
    lines.append("*RES")
    for index in range(1, len(pins)):
        lines.append(f"{index} {pins[index - 1][0]} {pins[index][0]} 0.05")
    lines.append("*END\n")
    return "\n".join(lines) + "\n"


def lane():
    clocks = [f"clock{stage}" for stage in range(1, CLOCK_STAGES + 1)]
    text = "module rxc_lane (core_clk, in_valid, out_valid);\n"
    text += "  input core_clk;\n  input in_valid;\n  output out_valid;\n"
    text += "".join(f"  wire {name};\n" for name in clocks + ["lane_in", "gated_clock"])
    source = "core_clk"
    for stage, name in enumerate(clocks, 1):
        text += buffer(f"clock_buffer{stage}", source, name)
        source = name
    text += flop("pin_flop", source, "in_valid", "lane_in")
    text += flop("out_flop", source, "lane_in", "out_valid")
    text += f"  {GATE} clock_gate (.CLK({source}), .ENA(1'b0), .SE(1'b1), .GCLK(gated_clock));\n"
    text += f"  {FLOP} gated_flop (.CLK(gated_clock), .D(in_valid), .SE(1'b0), .SI(1'b0), .QN());\n"
    text += "endmodule\n"

    spef = HEADER.format(design="rxc_lane")
    spef += "*PORTS\ncore_clk I\nin_valid I\nout_valid O\n\n"
    source = ("core_clk", "I", None)
    for stage, name in enumerate(clocks, 1):
        spef += spef_net(source[0] if stage == 1 else name_before, source,
                         [(f"clock_buffer{stage}:A", "I", BUFFER)])
        source = (f"clock_buffer{stage}:Y", "O", BUFFER)
        name_before = name
    spef += spef_net(name_before, source, [("pin_flop:CLK", "I", FLOP), ("out_flop:CLK", "I", FLOP),
                                           ("clock_gate:CLK", "I", GATE)])
    spef += spef_net("gated_clock", ("clock_gate:GCLK", "O", GATE), [("gated_flop:CLK", "I", FLOP)])
    spef += spef_net("in_valid", ("in_valid", "I", None), [("pin_flop:D", "I", FLOP), ("gated_flop:D", "I", FLOP)])
    spef += spef_net("out_valid", ("out_flop:QN", "O", FLOP), [("out_valid", "O", None)])
    return text, spef


def top():
    chain = [f"returned{stage}" for stage in range(1, DATA_STAGES + 1)]
    text = "module rxc_top (core_clk, rx_valid, tx_valid);\n"
    text += "  input core_clk;\n  input rx_valid;\n  output tx_valid;\n"
    text += "".join(f"  wire {name};\n" for name in ["feed", "from_lane"] + chain)
    text += flop("feed_flop", "core_clk", "rx_valid", "feed")
    text += "  rxc_lane u_lane0 (.core_clk(core_clk), .in_valid(feed), .out_valid(from_lane));\n"
    source = "from_lane"
    for stage, name in enumerate(chain, 1):
        text += buffer(f"return_buffer{stage}", source, name)
        source = name
    text += flop("capture_flop", "core_clk", source, "tx_valid")
    text += "endmodule\n"

    spef = HEADER.format(design="rxc_top")
    spef += "*PORTS\ncore_clk I\nrx_valid I\ntx_valid O\n\n"
    spef += spef_net("core_clk", ("core_clk", "I", None),
                     [("feed_flop:CLK", "I", FLOP), ("capture_flop:CLK", "I", FLOP),
                      ("u_lane0:core_clk", "I", "rxc_lane")])
    spef += spef_net("rx_valid", ("rx_valid", "I", None), [("feed_flop:D", "I", FLOP)])
    spef += spef_net("feed", ("feed_flop:QN", "O", FLOP), [("u_lane0:in_valid", "I", "rxc_lane")])
    source = ("u_lane0:out_valid", "O", "rxc_lane")
    name = "from_lane"
    for stage, next_name in enumerate(chain, 1):
        spef += spef_net(name, source, [(f"return_buffer{stage}:A", "I", BUFFER)])
        source = (f"return_buffer{stage}:Y", "O", BUFFER)
        name = next_name
    spef += spef_net(name, source, [("capture_flop:D", "I", FLOP)])
    spef += spef_net("tx_valid", ("capture_flop:QN", "O", FLOP), [("tx_valid", "O", None)])
    return text, spef


def main():
    lane_text, lane_spef = lane()
    top_text, top_spef = top()
    note = "// Generated by tests/cases/flat_timing_bad/make_case.py\n"
    (HERE / "lane.v").write_text(note + lane_text)
    (HERE / "top.v").write_text(note + top_text)
    (HERE / "lane.spef").write_text(lane_spef)
    (HERE / "top.spef").write_text(top_spef)


if __name__ == "__main__":
    main()
