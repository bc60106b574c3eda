# sorgue_iqe_rev2: revision 2 of the Sorgue-IQE top level, a metal-only change
# on the routed top level. Limits of the Sorgue-IQE specification, the same as
# the top level's.
include = "signoff/sorgue_iqe.limits.toml"
