project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
kit := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = lanark_atx
export DESIGN_NICKNAME = lanark_atx
export PLATFORM = asap7

export SDC_FILE = $(project_root)/constraints/lanark_atx.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM macros
export ADDITIONAL_LEFS = $(kit)/lef/fakeregfile_128x64.lef \
                         $(kit)/lef/fakeram_256x64.lef \
                         $(kit)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(kit)/lib/NLDM/fakeregfile_128x64.lib \
                         $(kit)/lib/NLDM/fakeram_256x64.lib \
                         $(kit)/lib/NLDM/fakeram7_256x32.lib

# synthesis, mapped at the slow corner for 1 GHz
# lvt comes first because the first flavour gives the flops and clock buffers
# the stock adder map (FAx1, HAxp5) and the abc run inside synth leave slow carry chains, so both are off
# yosys's own parser rejects declarations inside functions, slang reads the RTL as written
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
export GDS_ALLOW_EMPTY = fake.*

# run time
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
