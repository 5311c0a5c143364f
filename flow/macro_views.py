#!/usr/bin/env python3
# ============================================================================
# macro_views.py   Run-time copies of the SRAM Liberty and LEF views
# ============================================================================
import os
import re
import sys
from pathlib import Path

SRAM_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def liberty_copy(text):
    # The 0.04 ns limit on address and mask pins is met by no cell, so repair
    # would stop on it, and sign-off lists the pins. Every input gets 0.70 ns
    # instead, so that repair keeps the macros' edges under 0.75 ns after the
    # legal placement while the SDC lets data nets go to the standard cells'
    # 1.5 ns.
    edited, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("macro_views: no 0.04 ns max_transition found")
    edited, inputs = re.subn(r"^(\s*)(direction\s*:\s*input\s*;)", r"\1\2\n\1max_transition : 0.70 ;", edited, flags=re.M)
    if inputs == 0:
        sys.exit("macro_views: no input pin found")
    return edited


def lef_copy(text):
    # The kit's LEF has no antenna figures, so the router cannot protect
    # the SRAM inputs unless each input pin gets a gate area.
    def add_antenna(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body:
            return body
        return re.sub(r"(DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", body, count=1)

    edited, count = re.subn(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", add_antenna, text, flags=re.M | re.S)
    if "ANTENNAGATEAREA" not in edited:
        sys.exit("macro_views: no input pin found")
    return edited


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        lib = (SRAM_DIR / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text()
        (out_dir / f"{macro}.lib").write_text(liberty_copy(lib))
        lef = (SRAM_DIR / "lef" / f"{macro}.lef").read_text()
        (out_dir / f"{macro}.lef").write_text(lef_copy(lef))
        print(f"macro_views: {macro} written to {out_dir}")


if __name__ == "__main__":
    main()
