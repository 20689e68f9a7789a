# Simulator command for the benches that shell scripts run (tests/unit/crossings/run.sh).
# Poppy compiles and runs in one call and exits 1 on $error.

SIM_THREADS=${SIM_THREADS:-1}

# sim_random_start SEED MODULE ARGUMENTS...
# Every instance of MODULE runs in two states from a random start drawn from SEED, and the
# bench's `REDRAW_STATE(N) draws that part's state again during the run. The part runs
# without the kit cells' specify blocks, as the redraw requires.
sim_random_start() {
  local seed=$1
  local part=$2
  shift 2
  poppy sim --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --seed "$seed" \
    "--two-state=random:$seed" --two-state-module "$part" --two-state-untimed \
    '+define+REDRAW_STATE=$poppy_redraw' "$@"
}
