# CHANGED LOGIC OF AN ECO
# Synthesized on its own with the top's libraries and cell choices, registers kept in their
# polarity so that the splice keeps the RTL's register names.
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# $(1): module, $(2): SDC, $(3): netlist, $(4): RTL
eco_logic_synth = gatesyn --top $(1) --lib $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    --lef $(ECO_PLATFORM)/lef/sg13g2_tech.lef --threads $(NUM_CORES) \
                    $(foreach cell,$(ECO_DONT_USE),--dont-use '$(cell)') --sdc $(2) --same-polarity -o $(3) $(4)
