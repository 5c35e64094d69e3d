# ----------------------------------------------------------------------------
# kit_models.py   kit simulation models of cells, pads and SRAMs
# ----------------------------------------------------------------------------

import os

MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v",
          "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          "sg13g2_io/verilog/sg13g2_io.v",
          "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def files(macros=MACROS):
    """The kit's models and those of the given SRAM macros, in compile order."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return ([os.path.join(kit, path) for path in MODELS]
            + [os.path.join(kit, "sg13g2_sram", "verilog", macro + ".v") for macro in macros])
