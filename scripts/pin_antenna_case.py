#!/usr/bin/env python3
"""Writes the bad input of the check of metal behind macro pins (flow/common/pin_antennas.tcl).

Generated files: a macro LEF and a routed DEF, written into the folder named on the command
line. Nothing generated here is committed.

The case repeats, twice, the net of the routed top that the GDS antenna check found over
its limit while check_antennas passed it: a band output pin on met3, 258 um of met3 at the
top, met1 and met3 again to the D pin of an sdfxtp_1. Its wires are those of the top's
routed DEF, moved to the origin. A stand-in macro, pin_macro, drives both copies:

  hit    from pin Z1, whose LEF gives the band's figures for that pin: diffusion
         0.4455 um2 and 19.408 um2 of met3 side area behind it. check_antennas reads
         2768 against 2778 on met3; with the metal behind the pin the ratio is 2890,
         over the limit.
  clear  from pin Z2, with 1 um2 of met3 behind it (2775 against 2778, within the
         limit) and 500 um2 of met2, below the pin's layer, which never joins the top's
         metal and must not count.
"""
import re
import sys
from pathlib import Path

# The routed top's net from band 3's result_out[33] to chain_beat[33]$_DFF_P_/D
ROUTE = """\
met2 ( 2411090 619140 ) ( * 627470 )
met2 ( 2501710 624580 ) ( * 626450 )
met3 ( 2158780 619140 ) ( * 620500 )
met3 ( 2153720 620500 0 ) ( 2158780 * )
met3 ( 2158780 619140 ) ( 2411090 * )
met1 ( 2411090 627470 ) ( 2428800 * )
met1 ( 2477100 626450 ) ( 2501710 * )
met1 ( 2428800 627470 ) ( * 627810 )
met1 ( 2428800 627810 ) ( 2467670 * )
met1 ( 2467670 626790 ) ( * 627810 )
met1 ( 2467670 626790 ) ( 2477100 * )
met1 ( 2477100 626450 ) ( * 626790 )
met1 ( 2518745 624070 ) ( * 624410 )
met1 ( 2518730 624410 ) ( 2518745 * )
met1 ( 2518730 624410 ) ( * 624440 )
met1 ( 2518400 624440 ) ( 2518730 * )
met1 ( 2518400 624410 ) ( * 624440 )
met1 ( 2516890 624410 ) ( 2518400 * )
met2 ( 2516890 624410 ) ( * 624580 )
met3 ( 2501710 624580 ) ( 2516890 * )
met2 ( 2411090 619140 ) M2M3_PR
met1 ( 2411090 627470 ) M1M2_PR
met2 ( 2501710 624580 ) M2M3_PR
met1 ( 2501710 626450 ) M1M2_PR
li1 ( 2518745 624070 ) L1M1_PR_MR
met1 ( 2516890 624410 ) M1M2_PR
met2 ( 2516890 624580 ) M2M3_PR"""
FLOP = (2516200, 622880)
ORIGIN = (2150000, 600000)
PITCH = 20000  # the second copy lies 20 um north of the first

MACRO_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pin_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3.72 BY 50 ;
  PIN Z1
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    ANTENNAPARTIALMETALSIDEAREA 19.408000 LAYER met3 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 2.52 20.35 3.72 20.65 ;
    END
  END Z1
  PIN Z2
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.445500 ;
    ANTENNAPARTIALMETALSIDEAREA 1.000000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 500.000000 LAYER met2 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 2.52 40.35 3.72 40.65 ;
    END
  END Z2
  OBS
    LAYER met1 ;
      RECT 0 0 2.4 50 ;
  END
END pin_macro
END LIBRARY
"""


def moved(line, dy):
    """The route line with each coordinate pair moved to the origin and dy north."""
    def pair(match):
        values = match.group(1).split()
        out = []
        for index, value in enumerate(values):
            if value == "*" or index >= 2:
                out.append(value)
            else:
                out.append(str(int(value) - ORIGIN[index] + (dy if index == 1 else 0)))
        return "( " + " ".join(out) + " )"
    return re.sub(r"\(\s*([^)]*?)\s*\)", pair, line)


def net(name, pin, dy):
    lines = [moved(line, dy) for line in ROUTE.splitlines()]
    text = f"    - {name} ( macro {pin} ) ( flop_{name} D ) + USE SIGNAL\n"
    text += f"      + ROUTED {lines[0]}\n"
    text += "".join(f"      NEW {line}\n" for line in lines[1:])
    return text.rstrip("\n") + " ;\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_antenna_case.py OUTDIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "pin_macro.lef").write_text(MACRO_LEF)
    fx, fy = FLOP[0] - ORIGIN[0], FLOP[1] - ORIGIN[1]
    components = [
        "    - macro pin_macro + FIXED ( 0 0 ) N ;",
        f"    - flop_hit sky130_fd_sc_hd__sdfxtp_1 + PLACED ( {fx} {fy} ) FS ;",
        f"    - flop_clear sky130_fd_sc_hd__sdfxtp_1 + PLACED ( {fx} {fy + PITCH} ) FS ;",
    ]
    text = (
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN pin_antenna_case ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 400000 80000 ) ;\n"
        f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
        "NETS 2 ;\n" + net("hit", "Z1", 0) + net("clear", "Z2", PITCH) + "END NETS\nEND DESIGN\n"
    )
    (out / "pin_antenna_case.def").write_text(text)
    print(f"pin_antenna_case: wrote {out / 'pin_macro.lef'} and {out / 'pin_antenna_case.def'}")


if __name__ == "__main__":
    main()
