# Score partition of Selenge-IDX, 1.1 GHz grade: its bench, coverage and fault
# on release 1.2's RTL and bench with the grade's bench patch, tested where it
# stands in the slice. The layout's files, modes and port budgets join when
# the grade is laid out.
include = "signoff/score_partition_1100mhz.limits.toml"
design = "$src/score_partition_$period.json"

# The grade's patched sources, and the core period of the description in
# ps: 909ps, or 1000ps for the same bench at release 1.2's period
[vars]
src = "build/flow/grade_1100mhz/src"
period = "909ps"

[[macro]]
name = "fakeram_256x64"

# The fabric's error acknowledge cleared by the core reset alone, the fault
# of tests/faults/one_sided_acknowledge_reset.patch on release 1.2's RTL,
# where ECO 1 rewrote its line, as a further ECO patch
[[fault]]
patch = "tests/faults/grade_one_sided_acknowledge_reset.patch"
build = "make grade-sources"
fails = "bench"

# ECO 1's own fault, which gives the error acknowledges release 1.0's fabric
# reset back. Release 1.2's bench missed it at 0.909 ns; the grade's bench
# patch places fabric_report's case against the fabric edges.
[[fault]]
patch = "tests/faults/eco1_repeated_report.patch"
build = "make grade-sources"
fails = "bench"
