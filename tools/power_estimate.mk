# Simulator options of the power estimate

include tools/sim.mk

# Record the toggles of one instance's nets as SAIF: file, scope
# The simulator writes the nets of the scope's own module and leaves the
# cell models' insides out, so the power step gives each pin the activity of
# its net.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)
