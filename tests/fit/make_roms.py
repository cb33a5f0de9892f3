"""Writes the weight and window cut tables of the fit as RTL from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fit  # noqa: E402


def weight_rom():
    bits = fit.WEIGHT_BITS
    lines = [
        "// Gaussian weight exp(-t^2/2) in Q0.%d on |t| in steps of 1/32, taken at the middle of each step, generated from the model by tests/fit/make_roms.py." % bits,
        "module bsm_fit_weight_rom (",
        "  input  logic [7:0]  index,",
        "  output logic [%d:0] weight" % (bits - 1),
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, weight in enumerate(fit.WEIGHT):
        lines.append("      8'd%d: weight = %d'd%d;" % (index, bits, weight))
    lines += [
        "      default: weight = %d'd0;" % bits,
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def cut_rom():
    lines = [
        "// Ratio of true to measured variance of a Gaussian cut by the 48-strip window, Q2.14, "
        "on measured variance in steps of 4, generated from the model by tests/fit/make_roms.py.",
        "module bsm_fit_cut_rom (",
        "  input  logic [5:0]  index,",
        "  output logic [15:0] gain,      // ratio at the entry",
        "  output logic [15:0] step       // rise to the next entry",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    last = fit.CUT_ENTRIES - 1
    for index in range(last):
        gain = fit.CUT[index]
        lines.append("      6'd%d: {gain, step} = {16'd%d, 16'd%d};" % (index, gain, fit.CUT[index + 1] - gain))
    lines += [
        "      default: {gain, step} = {16'd%d, 16'd0};" % fit.CUT[last],
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the RTL")
    arguments = parser.parse_args()
    for name, text in (("bsm_fit_weight_rom.sv", weight_rom()), ("bsm_fit_cut_rom.sv", cut_rom())):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
