# ----------------------------------------------------------------------
# minivet_eco1_judged.toml  Coverage and mutants of release 1.2
# ----------------------------------------------------------------------
# Coverage and mutants stop on a failing bench run, so they are judged on
# release 1.2's bench without the runs of its two listed misses
# (design_judged.json of the patched copy). The settings are those of
# minivet_eco1.toml; this file gives the run a name of its own, so that
# the pending rows of minivet_eco1, which hold for the whole bench, do not
# apply to it. The Makefile's eco-judged runs only coverage and mutants.
include = ["signoff/minivet_eco1.toml"]
