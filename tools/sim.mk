# Simulator command lines for the project's own checks

# Four-state simulation (poppy); a file list and the top module follow
SIM_CMD = poppy sim --threads 4

# Gate-level runs take the kit's cell models with their timing blocks off
SIM_GATE_CMD = $(SIM_CMD) -nospecify
