#!/usr/bin/env python3
"""SRAM simulation model copy"""

import os
import re
import sys

# Read the kit's model
if "PDK_ROOT" not in os.environ:
    sys.exit("sram_model: PDK_ROOT is not set")
source = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "verilog",
                      "sky130_sram_2kbyte_1rw1r_32x512_8.v")
text = open(source).read()

# Declare the memory ahead of its first use, which Icarus requires
declaration = re.search(r"^[ \t]*reg \[DATA_WIDTH-1:0\][ \t]+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
first_register = re.search(r"^[ \t]*reg[ \t]+csb0_reg;\n", text, re.M)
if not declaration or not first_register or first_register.start() > declaration.start():
    sys.exit(f"sram_model: {source} does not have the expected layout")
text = text[:declaration.start()] + text[declaration.end():]
text = text[:first_register.start()] + declaration.group(0) + text[first_register.start():]

# Silence the access messages
text, count = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
if count != 1:
    sys.exit(f"sram_model: no VERBOSE parameter in {source}")

with open(sys.argv[1], "w") as out:
    out.write("`timescale 1ns/1ps\n")
    out.write(text)
print(f"sram_model: wrote {sys.argv[1]}")
