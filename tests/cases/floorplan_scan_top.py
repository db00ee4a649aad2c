#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "# written by tests/cases/floorplan_scan_top.py"


def copy(slot):
    return f"u_clock_control.scan_enable\\[{slot}\\]$_DFFE_PN0P_"


def write_lef():
    lines = [HEADER, "VERSION 5.8 ;", "MACRO raster_slice", "  CLASS BLOCK ;", "  SIZE 60 BY 40 ;"]
    pins = [(f"scan_in[{i}]", "INPUT") for i in range(3)] + [(f"scan_out[{i}]", "OUTPUT") for i in range(3)]
    pins += [("scan_en", "INPUT"), ("test_mode", "INPUT")]
    for index, (name, direction) in enumerate(pins):
        x = 2 + 2 * index
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER Metal4 ;",
                  f"        RECT {x:.2f} 39.70 {x + 0.3:.2f} 40.00 ;", "    END", f"  END {name}"]
    lines += ["END raster_slice", "END LIBRARY"]
    (HERE / "floorplan_scan_top.lef").write_text("\n".join(lines) + "\n")


def write_def():
    components = [f"- u_slice{s} raster_slice + FIXED ( {20000 + 90000 * s} 20000 ) N ;" for s in range(4)]
    components += [f"- {copy(slot)} sg13g2_dfrbpq_1 + PLACED ( {20000 + 20000 * slot} 200340 ) N ;" for slot in range(5)]
    cells = [("top_0", "sg13g2_sdfrbpq_1"), ("scan_out_gate_0", "sg13g2_and2_1"), ("scan_out_open_4", "sg13g2_or2_1"),
             ("copy_buffer_4", "sg13g2_buf_1"), ("scan_out_gate_1", "sg13g2_and2_1"), ("scan_out_open_and", "sg13g2_and2_1")]
    cells += [(f"scan_out_gate_{port}", "sg13g2_and2_1") for port in range(4, 16)]
    cells += [(f"scan_out_open_{slot}", "sg13g2_or2_1") for slot in range(4)]
    components += [f"- {name} {master} + PLACED ( {150000 + 10080 * i} 250740 ) N ;" for i, (name, master) in enumerate(cells)]

    # chain 0 and slice0: the right gate, the top's copy through a repair buffer
    # port 1: an AND of scan_en and the copy; ports 2 and 3: no gate
    # slice1: slice0's copy; slice2: the old gate by test_mode; slice3: scan_en alone
    nets = [
        "- scan_in[0] ( PIN scan_in[0] ) ( top_0 SCD ) ;",
        "- top_0_q ( top_0 Q ) ( scan_out_gate_0 A ) ;",
        "- scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 X ) ;",
        "- scan_out_open_4 ( scan_out_open_4 X ) ( scan_out_gate_0 B ) ;",
        "- copy_4 ( copy_buffer_4 X ) ( scan_out_open_4 B ) ;",
        "- scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 X ) ;",
        "- scan_out_open_and ( scan_out_open_and X ) ( scan_out_gate_1 B ) ;",
    ]
    copy_loads = {0: "( u_slice0 scan_en ) ( scan_out_open_0 B ) ( scan_out_open_1 B )", 1: "( u_slice1 scan_en )",
                  2: "( u_slice2 scan_en )", 3: "( u_slice3 scan_en )", 4: "( copy_buffer_4 A ) ( scan_out_open_and B )"}
    nets += [f"- u_clock_control.scan_enable\\[{slot}\\] ( {copy(slot)} Q ) {loads} ;" for slot, loads in copy_loads.items()]
    scan_en = ["( scan_out_open_4 A )", "( scan_out_open_and A )", "( scan_out_open_0 A )", "( scan_out_open_1 A )"]
    test_mode = []
    for port in range(4, 16):
        s, local = divmod(port - 4, 3)
        nets += [f"- scan_in[{port}] ( PIN scan_in[{port}] ) ( u_slice{s} scan_in[{local}] ) ;",
                 f"- scan_out_tail_{port} ( u_slice{s} scan_out[{local}] ) ( scan_out_gate_{port} A ) ;",
                 f"- scan_out[{port}] ( PIN scan_out[{port}] ) ( scan_out_gate_{port} X ) ;"]
        if s == 2:
            test_mode.append(f"( scan_out_gate_{port} B )")
        elif s == 3:
            scan_en.append(f"( scan_out_gate_{port} B )")
    for s in range(2):
        gates = " ".join(f"( scan_out_gate_{port} B )" for port in range(4 + 3 * s, 7 + 3 * s))
        nets.append(f"- scan_out_open_{s} ( scan_out_open_{s} X ) {gates} ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(scan_en) + " ;")
    nets.append("- test_mode ( PIN test_mode ) " + " ".join(test_mode) + " ;")

    ports = [f"scan_in[{p}]" for p in [0] + list(range(4, 16))] + [f"scan_out[{p}]" for p in range(16)]
    ports += ["scan_en", "test_mode"]
    pins = []
    for index, name in enumerate(ports):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( {100080 + 960 * index} 299850 ) N ;")

    lines = [HEADER, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN scarab_rast ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 300000 ) ;",
             "ROW ROW_0 CoreSite 10080 200340 N DO 780 BY 1 STEP 480 0 ;",
             "ROW ROW_1 CoreSite 10080 250740 N DO 780 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    (HERE / "floorplan_scan_top.def").write_text("\n".join(lines) + "\n")
    (HERE / "floorplan_scan_top.chains.tsv").write_text(f"{HEADER}\n# chain\tposition\tinstance\n0\t0\ttop_0\n")


if __name__ == "__main__":
    write_lef()
    write_def()
