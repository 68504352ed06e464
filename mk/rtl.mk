# -----------------------------------------------------------------------------
# rtl.mk : RTL file lists of both levels
# -----------------------------------------------------------------------------

# Packages come first, then leaf modules ahead of their users.
RTL_PACKAGES := rtl/xbar_pkg.sv

# Output bank partition
BANK_RTL     := $(RTL_PACKAGES) \
                rtl/sram_256x64.sv \
                rtl/sram_64x28.sv \
                rtl/bank_wr.sv \
                rtl/cellbuf.sv \
                rtl/qmgr.sv \
                rtl/transit.sv \
                rtl/out_arb.sv \
                rtl/xbar_bank.sv

# Tile top level, without the partition
TILE_RTL     := $(RTL_PACKAGES) \
                rtl/sync_2ff.sv \
                rtl/rst_dist.sv \
                rtl/sram_64x64.sv \
                rtl/in_port.sv \
                rtl/alloc.sv \
                rtl/xbar_plane.sv \
                rtl/xbar.sv \
                rtl/wbus.sv \
                rtl/apb_regs.sv \
                rtl/xbar_tile.sv

# Behavioural SRAM models, for simulation only. Synthesis takes the macros as
# black boxes from their Liberty.
MACRO_MODELS := rtl/macros/sram_probe_pkg.sv \
                rtl/macros/fakeram_256x64.sv \
                rtl/macros/fakeram7_64x28.sv \
                rtl/macros/fakeregfile_64x64.sv

# Whole tile for simulation
TILE_SIM_RTL := $(MACRO_MODELS) $(TILE_RTL) $(filter-out $(TILE_RTL),$(BANK_RTL))
