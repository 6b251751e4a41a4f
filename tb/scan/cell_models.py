#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="simulation models of the kit's cells from its Liberty")
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    # the clock gates have no function in the Liberty, so yosys skips them and
    # each one becomes a wrapper around the project's ICGx1 model.
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in arguments.libs)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {arguments.output}"],
                            capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        return 1

    # an if takes an unknown condition as false, so the generated flip-flop
    # ignores an unknown RESETN or SETN. The output mux of these models shows
    # the state as unknown instead, unless clear or preset would give the same.
    with open(arguments.output) as handle:
        models = handle.read()
    flops = re.findall(r"^module (DFFASRHQN\w+)\(", models, re.M)
    models = re.sub(r"^module DFFASRHQN\w+\(.*?^endmodule\n", "", models, flags=re.M | re.S)
    for flop in flops:
        models += f"""
module {flop} (input CLK, input D, output QN, input RESETN, input SETN);
  reg state;
  wire clear = ~SETN;
  wire preset = ~RESETN;
  always @(posedge CLK, posedge clear, posedge preset)
    if (clear) state <= 1'b0;
    else if (preset) state <= 1'b1;
    else state <= ~D;
  assign QN = clear ? 1'b0 : preset ? 1'b1 : state;
endmodule
"""
    with open(arguments.output, "w") as handle:
        handle.write(models)

    gates = set()
    for path in arguments.netlist:
        with open(path) as handle:
            gates.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    gates.discard("ICGx1_ASAP7_75t_R")
    with open(arguments.output, "a") as handle:
        for gate in sorted(gates):
            handle.write(f"\nmodule {gate} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         f"endmodule\n")
    print(f"cell models: {len(arguments.libs)} libraries, {len(flops)} set-reset flip-flops, "
          f"{len(gates)} clock gate wrappers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
