# Simulator commands of the scan, reset and power checks

CHECK_SIM ?= poppy
CHECK_SIM_THREADS ?= 1

# Gate-level run in four states, every register and memory unknown at the start, with the kit's
# cell models and their timing off: $(call gate_sim,TOP,MODELS,FILES,ARGUMENTS,LOG)
gate_sim = $(CHECK_SIM) sim --top $(1) -nospecify --threads $(CHECK_SIM_THREADS) \
	--build-threads $(CHECK_SIM_THREADS) $(addprefix -v ,$(2)) $(3) $(4) > $(5) 2>&1

# A text macro for the bench: $(call sim_define,NAME)
sim_define = -D$(1)

# Toggle counts and time high of every net under SCOPE, written as SAIF: $(call sim_activity,FILE,SCOPE)
sim_activity = --activity $(1) --activity-scope $(2)
