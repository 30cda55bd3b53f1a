# Placement settings

# Leave crosstalk alone
# Repair would otherwise buffer every net into or over a hardened block
# against switching neighbours, which no limit of the specification asks
# for: some 2,700 buffers at the top. The setting is kept in the database
# for the later stages.
set_signoff_parts -noise_cures 0
