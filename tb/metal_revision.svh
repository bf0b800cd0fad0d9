// Metal revision that bits 15:8 of ID must read, equal to METAL_REVISION in rtl/cfg_regs.sv
`define METAL_REVISION 8'h03
