include = ["signoff/fex_part.limits.toml", "signoff/fex_part.base.toml", "signoff/fex_part.sources.toml"]
design = "designs/fex_part.json"
patience = 2

[files]
synth = "build/fex_part/1_synth.v"
odb = "build/fex_part/final.odb"
gds = "build/fex_part/final.gds"

# faults in the saturating drop counter, each caught by the directed saturation test
[[fault]]
name = "packer_wraps"
patch = "tests/cases/faults/packer_wraps.patch"
command = "sh tests/saturation/run.sh build/tests/saturation_packer_wraps rtl"
says = "FAIL saturation counters"

[[fault]]
name = "packer_early_stop"
patch = "tests/cases/faults/packer_early_stop.patch"
command = "sh tests/saturation/run.sh build/tests/saturation_packer_early_stop rtl"
says = "FAIL saturation counters"

# faults at the partition's ports, each caught by the directed partition test
[[fault]]
name = "derand_empty_when_full"
patch = "tests/cases/faults/derand_empty_when_full.patch"
command = "sh tests/partition/run.sh build/tests/partition_derand_empty_when_full rtl"
says = "ERROR empty flag"

[[fault]]
name = "preg_reserved_bits"
patch = "tests/cases/faults/preg_reserved_bits.patch"
command = "sh tests/partition/run.sh build/tests/partition_preg_reserved_bits rtl"
says = "ERROR reserved bits"

# the partition alone at its ports, with the derandomizer filled to 512 records and requests with
# reserved bits set; it catches two mutants that the top's bench leaves (tests/partition)
[[extra_bench]]
top = "partition_tb"
files = ["tests/partition/partition_tb.sv"]

# release 2.0 area goals (Specification, Release 2.0 area budget): cell area 2 % below release 1.1
# with the spare cells, and the die of the outline derived from the floorplan's cell area
[[goal]]
figure = "cell_area_um2"
max = 348800

[[goal]]
figure = "die_area_um2"
max = 951553
