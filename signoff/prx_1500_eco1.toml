# Sagamore-PRX sign-off configuration, release 1.3 (credit status on the 1.5 GHz grade)

include = ["signoff/prx_1500.limits.toml", "signoff/prx.common.toml"]
design = "designs/prx_1500_eco1.json"

# The ECO writes its layout under build/1500/eco1 (make eco1-1500), from the
# release 1.2 layout under build/1500/pnr. The reference netlist is the
# patched RTL, synthesized with the grade's settings.
[files]
synth = "$eco_dir/synth/prx.synth.v"
def = "$eco_dir/pnr/prx.final.def"
gds = "$eco_dir/pnr/prx.final.gds"

[vars]
eco_dir = "build/1500/eco1"
start_dir = "build/1500/pnr"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prx_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_shift.sdc"]

# Metal-only change: base layers, boundary and the masks of M1 and M6 up
[frozen]
start = "$start_dir/prx.final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
# The ECO puts new VIA12 cuts on the M1 pins of the spares that it connects
# and takes away those on the tie nets that it frees. Each cut's M1
# enclosure lies inside the cell's pin, so the M1 mask is release 1.2's: the
# M1 XOR of the two GDS files is empty (make eco1-1500-masks). The check
# compares via instances and counts each such cut as an M1 change, so the
# nets that carry them are listed below; sign-off prints on every run how
# many changes the list allows on each layer, and fails on a listed name that
# matches no change. Any change of another net on a frozen layer still fails.
# make frozen-except-eco1-1500 writes the list again from the two DEF files.
# frozen-except: begin
# Written by scripts/frozen_except.py: the 83 nets with a VIA12 cut new or removed since the start DEF (237 cuts)
except = [
  "_019874_",
  "_019880_",
  "_019886_",
  "_019898_",
  "_019904_",
  "_027940_",
  "_049862_",
  "_063867_",
  "_068201_",
  "_068207_",
  "_069219_",
  "_069261_",
  "_069264_",
  "_069267_",
  "_069270_",
  "_069273_",
  "_069276_",
  "eco_credit_01",
  "eco_credit_02",
  "eco_credit_03",
  "eco_credit_04",
  "eco_credit_05",
  "eco_credit_06",
  "eco_credit_07",
  "eco_credit_08",
  "eco_credit_09",
  "eco_credit_10",
  "eco_credit_11",
  "eco_credit_12",
  "eco_credit_13",
  "eco_credit_14",
  "eco_credit_15",
  "eco_credit_16",
  "eco_credit_17",
  "eco_credit_18",
  "eco_credit_19",
  "eco_credit_20",
  "eco_credit_21",
  "eco_credit_22",
  "eco_credit_read_new_0",
  "eco_credit_read_new_1",
  "eco_credit_read_new_2",
  "eco_credit_read_new_3",
  "eco_credit_read_new_4",
  "eco_credit_read_new_5",
  "eco_credit_read_new_6",
  "eco_credit_read_new_7",
  "eco_credit_read_new_8",
  "eco_credit_tap0_1",
  "eco_credit_tap1_1",
  "eco_credit_tap2_1",
  "eco_credit_tap3_1",
  "eco_credit_tap3_2",
  "eco_credit_tap4_1",
  "eco_credit_tap4_2",
  "eco_credit_tap5_1",
  "eco_credit_tap6_1",
  "eco_credit_tap7_1",
  "eco_credit_tap7_2",
  "net4973",
  "spare_high_51",
  "spare_high_56",
  "spare_high_57",
  "spare_high_61",
  "spare_high_62",
  "spare_high_63",
  "spare_high_68",
  "spare_high_69",
  "spare_low_15",
  "spare_low_24",
  "spare_low_25",
  "spare_low_27",
  "spare_low_34",
  "spare_low_36",
  "spare_low_37",
  "spare_low_45",
  "spare_low_51",
  "spare_low_56",
  "spare_low_57",
  "spare_low_62",
  "spare_low_63",
  "spare_low_68",
  "spare_low_69",
]
# frozen-except: end
reason = "release 1.3 connects spare cells of release 1.2 in M2 to M5 and V1 to V4 only, so that the base layers and the other masks can be reused"

# Targets of the ECO
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.025
