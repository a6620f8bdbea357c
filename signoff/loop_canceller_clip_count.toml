# Release 1.1: the clip_count ECO on the signed 1.0 layout, judged with the same locked limits
include = ["signoff/loop_canceller.limits.toml", "signoff/loop_canceller.common.toml", "signoff/loop_canceller.t32.toml"]
design = "build/eco/clip_count/design.json"

[files]
synth = "build/eco/clip_count/synth/loop_canceller.v"
def = "build/eco/clip_count/layout/6_final.def"
gds = "build/eco/clip_count/layout/6_final.gds"

# the 1.0 final layout stays as released but for the cones that the ECO replaces
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # removed: the released read-mux cones of u_register_file.read_data[15:0] and the word decode cones of
    # u_ahb_slave.hresp, state[0] and state[2], which the patched synthesis replaces and nothing else reads
    "u_ahb_slave._344_", "u_ahb_slave._345_", "u_ahb_slave._346_", "u_ahb_slave._347_",
    "u_ahb_slave._351_", "u_ahb_slave._352_", "u_ahb_slave._353_", "u_ahb_slave._354_",
    "u_ahb_slave._355_", "u_ahb_slave._357_", "u_ahb_slave._358_", "u_ahb_slave._359_",
    "u_ahb_slave._367_", "u_ahb_slave._368_", "u_ahb_slave._369_", "u_ahb_slave._374_",
    "u_ahb_slave._375_", "u_ahb_slave._574_", "u_ahb_slave._575_", "u_ahb_slave._576_",
    "u_register_file._0490_", "u_register_file._0526_", "u_register_file._0527_", "u_register_file._0555_",
    "u_register_file._0556_", "u_register_file._0557_", "u_register_file._0563_", "u_register_file._0564_",
    "u_register_file._0746_", "u_register_file._0747_", "u_register_file._0749_", "u_register_file._0752_",
    "u_register_file._0753_", "u_register_file._0756_", "u_register_file._0757_", "u_register_file._0758_",
    "u_register_file._0759_", "u_register_file._0760_", "u_register_file._0761_", "u_register_file._0762_",
    "u_register_file._0763_", "u_register_file._0764_", "u_register_file._0765_", "u_register_file._0766_",
    "u_register_file._0768_", "u_register_file._0769_", "u_register_file._0771_", "u_register_file._0773_",
    "u_register_file._0774_", "u_register_file._0776_", "u_register_file._0777_", "u_register_file._0779_",
    "u_register_file._0780_", "u_register_file._0782_", "u_register_file._0783_", "u_register_file._0784_",
    "u_register_file._0785_", "u_register_file._0786_", "u_register_file._0787_", "u_register_file._0788_",
    "u_register_file._0789_", "u_register_file._0790_", "u_register_file._0791_", "u_register_file._0792_",
    "u_register_file._0793_", "u_register_file._0794_", "u_register_file._0795_", "u_register_file._0796_",
    "u_register_file._0797_", "u_register_file._0798_", "u_register_file._0800_", "u_register_file._0801_",
    "u_register_file._0802_", "u_register_file._0803_", "u_register_file._0804_", "u_register_file._0806_",
    "u_register_file._0807_", "u_register_file._0808_", "u_register_file._0809_", "u_register_file._0811_",
    "u_register_file._0812_", "u_register_file._0813_", "u_register_file._0814_", "u_register_file._0815_",
    "u_register_file._0816_", "u_register_file._0817_", "u_register_file._0818_", "u_register_file._0819_",
    "u_register_file._0820_", "u_register_file._0822_", "u_register_file._0823_", "u_register_file._0825_",
    "u_register_file._0826_", "u_register_file._0828_", "u_register_file._0829_", "u_register_file._0830_",
    "u_register_file._0831_", "u_register_file._0832_", "u_register_file._0833_", "u_register_file._0834_",
    "u_register_file._0835_", "u_register_file._0839_", "u_register_file._0841_", "u_register_file._0842_",
    "u_register_file._0844_", "u_register_file._0845_", "u_register_file._0846_", "u_register_file._0847_",
    "u_register_file._0848_",
    # removed: repair buffers of the release that drove only those cone cells
    "fanout8351", "rebuffer2454", "rebuffer2879", "rebuffer2880", "rebuffer2881", "rebuffer2882",
    "rebuffer3637", "rebuffer4463", "rebuffer4464", "rebuffer4469", "rebuffer6934", "rebuffer6935",
    "rebuffer6958", "rebuffer7205",
    # added to the core_clk tree: the new flops, and two leaf buffers beside the counter, where no leaf
    # within reach had fanout to spare under the kit's limit of 8
    "u_echo_filter.clip_pulse$_DFF_PN0_", "u_register_file.clip_count*", "eco_CLK_leaf_*",
]
reason = "the ECO removes the released cones that the patched synthesis replaces and clocks its 17 new flops from the core_clk tree"

# no 1.0 cell moved or resized, and the ECO's size within twice the estimate that scripts/eco_cones.py writes
# before the layout stage (255 cells added, 136 removed, 577 nets routed again)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 510

[[goal]]
figure = "cells_removed"
max = 272

[[goal]]
figure = "nets_rerouted"
max = 1154
