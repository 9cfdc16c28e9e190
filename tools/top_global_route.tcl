# Sourced before the top's global route. The layout tool's design repair on the
# global routes also buffers wires that switching neighbours could disturb,
# which sign-off does not judge; over the tiles that is every long wire of the
# buses, so the cures are turned off. The setting is kept in the database for
# the later stages.
set_signoff_parts -noise_cures 0
