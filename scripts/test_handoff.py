#!/usr/bin/env python3
"""Runs scripts/handoff.py on a small made-up block: it must pass on consistent views and fail on
each bad one (an empty view, a missing view, a Liberty model without a port, an abstract with an
extra pin, a netlist with a bus of another width, a chain file whose count disagrees)."""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEF = """VERSION 5.8 ;
MACRO toy
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END toy
END LIBRARY
"""

LIB = """library (toy_slow) {
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("toy") {
    pin ("clk") {
      direction : input;
    }
    bus ("d") {
      bus_type : d;
      direction : input;
      pin ("d[0]") {
        direction : input;
      }
    }
    pin ("q") {
      direction : output;
      timing () {
        related_pin : "clk";
      }
    }
  }
}
"""

NETLIST = """module toy (clk, d, q);
 input clk;
 input [1:0] d;
 output q;
endmodule
"""

CHAINS = """# written by flow/scan_stitch.tcl: chain, position from scan_in, flop
# chain 0: group toy, d[0] to q through gate gated by test_mode, enable scan_en, 2 flops
0\t0\tfirst
0\t1\tlast
"""


def run(folder, out):
    command = [sys.executable, str(ROOT / "scripts/handoff.py"), "--level", "toy", "--out", str(out),
               "--view", f"toy.lef={folder / 'toy.lef'}", "--view", f"toy_slow.lib={folder / 'toy_slow.lib'}",
               "--view", f"toy.v={folder / 'toy.v'}", "--view", f"toy.gds={folder / 'toy.gds'}",
               "--lef", "toy.lef", "--lib", "toy_slow.lib", "--netlist", "toy.v", "--chains", str(folder / "chains.tsv")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    good = {"toy.lef": LEF, "toy_slow.lib": LIB, "toy.v": NETLIST, "toy.gds": "GDS stand-in\n", "chains.tsv": CHAINS}
    cases = [("consistent views", {}, True),
             ("an empty GDS", {"toy.gds": ""}, False),
             ("a missing netlist", {"toy.v": None}, False),
             ("a Liberty model without q", {"toy_slow.lib": LIB.replace('pin ("q")', 'pin ("z")')}, False),
             ("an abstract with an extra pin", {"toy.lef": LEF.replace("  PIN VDD", "  PIN extra\n    USE SIGNAL ;\n  END extra\n  PIN VDD")}, False),
             ("a netlist whose bus is three bits wide", {"toy.v": NETLIST.replace("[1:0]", "[2:0]")}, False),
             ("a chain file whose count disagrees", {"chains.tsv": CHAINS.replace("2 flops", "3 flops")}, False)]
    failures = 0
    for label, change, should_pass in cases:
        folder = out / label.replace(" ", "_")
        folder.mkdir(parents=True)
        for name, text in {**good, **change}.items():
            if text is not None:
                (folder / name).write_text(text)
        code, last = run(folder, folder / "handoff")
        ok = (code == 0) == should_pass and (last.startswith("handoff: PASS") if should_pass else last.startswith("handoff: FAIL"))
        failures += not ok
        print(f"{'ok  ' if ok else 'MISS'} {label}: exit {code}, {last}")
    print(f"handoff test: {len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
