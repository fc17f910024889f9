# supply current density on the sign-off IR run's currents

EM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
EM_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
EM_SCALE ?= 1.25
EM_BAR ?= 60

EM_LEFS_cep_quad := $(EM_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
EM_LEFS_cep_top := $(EM_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  build/cep_quad/results/ihp-sg13g2/cep_quad/base/cep_quad.lef

# the DEF is the one that the same sign-off run wrote, so widths and currents match
em_run = mkdir -p build/em/$(1) && \
  $(PYTHON) scripts/em_check.py build/signoff/$(1)/ir \
    --def build/signoff/$(1)/layout/final.def \
    --tech-lef $(EM_TECH_LEF) --macro-lef $(EM_CELL_LEF) \
    $(foreach lef,$(EM_LEFS_$(1)),--macro-lef $(lef)) \
    --net VDD --net VSS --scale $(EM_SCALE) --bar $(EM_BAR) \
  | tee build/em/$(1)/em.rpt

.PHONY: em em-quad em-top
em: em-quad em-top

em-quad:
	set -o pipefail; $(call em_run,cep_quad)

em-top:
	set -o pipefail; $(call em_run,cep_top)
