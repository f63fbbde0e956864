# equivalence: eqcheck against gatesyn's reference of the RTL, guided by the stages of synthesis
EQUIV_RUN = env EQUIV_THREADS=$(NUM_CORES) tools/equiv.sh
EQUIV_HINTS = $(B)/synth/stages

# simulation: Poppy, in four states
SIM_RUN = env SIM_THREADS=$(NUM_CORES) tools/sim.sh
