import os
import re

KIT_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"


def write_sram_model(directory):
    source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_MODEL)
    with open(source) as handle:
        text = handle.read()

    # Icarus reads the memory array as a scope when the access logging names it before its declaration, so the
    # declaration moves to the top of the module, and the logging of every access is switched off.
    declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
    if declaration is None or "parameter VERBOSE = 1" not in text:
        raise RuntimeError(f"{source}: memory declaration or VERBOSE parameter not found")
    text = text.replace(declaration.group(0), "")
    text = text.replace("  reg  csb0_reg;", declaration.group(0) + "  reg  csb0_reg;", 1)
    text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")

    os.makedirs(directory, exist_ok=True)
    target = os.path.join(directory, "sram_model.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target
