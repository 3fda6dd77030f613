[tasks]
lemma
proof
stray
stuck
traffic

[options]
lemma: mode prove
proof: mode prove
stray: mode bmc
stuck: mode bmc
lemma: depth 8
proof: depth 8
stray: depth 40
stuck: depth 40
traffic: mode cover
traffic: depth 120
multiclock on

[engines]
smtbmc yices

[script]
read_slang ct_pkg.sv ct_lane_input.sv ct_rd_link_rx.sv ct_header.sv ct_rd_link_rx_mutant.sv rx_empty_path.sv rx_empty_path_mutant.sv
# the design's own assertions are proved in the lemma run
proof: chformal -remove
stray: chformal -remove
stuck: chformal -remove
traffic: chformal -remove
lemma: read_verilog -sv -formal -DLEMMA rx_empty_miter.sv
proof: read_verilog -sv -formal rx_empty_miter.sv
stray: read_verilog -sv -formal -DSTRAY_BEATS rx_empty_miter.sv
stuck: read_verilog -sv -formal rx_empty_miter.sv
traffic: read_verilog -sv -formal -DTRAFFIC rx_empty_miter.sv
prep -top rx_empty_miter

[files]
ct_pkg.sv
ct_lane_input.sv
ct_rd_link_rx.sv
ct_header.sv
rx_empty_path.sv
rx_empty_path_mutant.sv
rx_empty_miter.sv
lemma: ct_rd_link_rx_mutant.sv mutant110.sv
proof: ct_rd_link_rx_mutant.sv mutant110.sv
stray: ct_rd_link_rx_mutant.sv mutant110.sv
stuck: ct_rd_link_rx_mutant.sv stuck_empty.sv
traffic: ct_rd_link_rx_mutant.sv mutant110.sv
