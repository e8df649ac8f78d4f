# Survivors of mutant seeds 1 to 4 as changes to one RTL line each
from collections import namedtuple

Mutant = namedtuple("Mutant", "name file module line old new miter")

SURVIVORS = [
    Mutant("seed1_19", "rtl/mdec_square_sum.sv", "mdec_square_sum", 106,
           "(x[38:0] & z[38:0])", "((x[38:0] & z[38:0]) | 39'(level == 1 && t == 4) << 11)", "square_sum"),
    Mutant("seed1_104", "rtl/mdec_cube.sv", "mdec_cube", 36,
           "read_valid & (read_half == 1'(h))", "(h == 1 || read_valid & (read_half == 1'(h)))", "cube"),
    Mutant("seed2_7", "rtl/mdec_cube.sv", "mdec_cube", 37,
           "(read_half == 1'(h))", "(h == 0 || read_half == 1'(h))", "cube"),
    Mutant("seed3_99", "rtl/mdec_cube.sv", "mdec_cube", 37,
           "(read_half == 1'(h))", "(h == 1 || read_half == 1'(h))", "cube"),
    Mutant("seed2_19", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 140,
           "!status_ack", "1'b1", "config_cdc"),
    Mutant("seed4_18", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 140,
           "!status_ack", "1'b1", "config_cdc"),
    Mutant("seed2_95", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 68,
           "ring_rst_n && config_req_ring", "1'b1", "config_cdc"),
    Mutant("seed3_94", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 83,
           "if (config_capture)", "if (1'b1)", "config_cdc"),
    Mutant("seed3_16", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 143,
           "!rst_n ||", "1'b0 ||", "config_cdc"),
    Mutant("seed4_17", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 144,
           "status_quiet_count <= '0;", "status_quiet_count <= 5'b10000;", "config_cdc"),
    Mutant("seed4_103", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 161,
           "if (status_capture)", "if (!status_capture)", "config_cdc"),
]

# Changes that reach each miter's outputs, for the probe: two that the bench
# catches and one of our own in the survivor's adder
CAUGHT = [
    Mutant("seed1_91", "rtl/mdec_config_cdc.sv", "mdec_config_cdc", 94,
           "config_req && config_ack_core", "1'b0", "config_cdc"),
    Mutant("seed1_19_bit12", "rtl/mdec_square_sum.sv", "mdec_square_sum", 106,
           "(x[38:0] & z[38:0])", "((x[38:0] & z[38:0]) | 39'(level == 1 && t == 4) << 12)", "square_sum"),
    Mutant("seed3_97", "rtl/mdec_cube.sv", "mdec_cube", 36,
           "& ~read_group", "& (h == 0 ? 1'b0 : ~read_group)", "cube"),
]

BY_NAME = {m.name: m for m in SURVIVORS + CAUGHT}
