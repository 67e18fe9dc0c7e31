source flow/setup.tcl

# PORTS
exec $::env(PYTHON) flow/pins.py $build/inventory.json $build/plan.json $build/plan_pins.tcl $build/pins.json >@ stdout
source $build/plan_pins.tcl

save_stage 4_pins
