# Timing of the revision bits
