# register groups by instance pattern, where * matches anything and the cell suffix ($_DFF_P_ and the like) is left off
# each line of an input group is one write input, with one AND a bit shared by the entries it writes
# a group isolation puts one AND on every flop behind each clock gate, and none is not isolated

# level buffers, isolated at each buffer's write input
level_buffers    input  u_hsynth.u_lanes.gen_level_buffer[0].u_buffer.sample[*]
level_buffers    input  u_hsynth.u_lanes.gen_level_buffer[1].u_buffer.sample[*]
level_buffers    input  u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[*]
level_buffers    input  u_hsynth.u_lanes.gen_level_buffer[3].u_buffer.sample[*]

# align high and low queues, isolated per clock gate group
align_queues     group  u_hsynth.u_align.u_high_queue.sample[*]
align_queues     group  u_hsynth.u_align.u_low_queue.sample[*]

# raster entries, at the entries' shared input
raster_entries   input  u_raster.entry[*].value[*]

# ll5 and l1 buffers
ll5_buffer       input  u_hsynth.u_lanes.u_ll5_buffer.sample[*]
l1_buffer        input  u_hsynth.u_lanes.u_l1_buffer.sample[*]

# strip bank queues, at each entry's write input
strip_data_0     input  u_strip.bank[0].u_queue.data_0[*]
strip_data_0     input  u_strip.bank[1].u_queue.data_0[*]
strip_data_0     input  u_strip.bank[2].u_queue.data_0[*]
strip_data_0     input  u_strip.bank[3].u_queue.data_0[*]
strip_data_0     input  u_strip.bank[4].u_queue.data_0[*]
strip_data_1     input  u_strip.bank[0].u_queue.data_1[*]
strip_data_1     input  u_strip.bank[1].u_queue.data_1[*]
strip_data_1     input  u_strip.bank[2].u_queue.data_1[*]
strip_data_1     input  u_strip.bank[3].u_queue.data_1[*]
strip_data_1     input  u_strip.bank[4].u_queue.data_1[*]

# line-memory bank data_in, at each bank's write input
linemem_data_in  input  u_vlift.u_linemem.bank[0].data_in[*]
linemem_data_in  input  u_vlift.u_linemem.bank[1].data_in[*]
linemem_data_in  input  u_vlift.u_linemem.bank[2].data_in[*]
linemem_data_in  input  u_vlift.u_linemem.bank[3].data_in[*]

# reserve
hsynth_context   none   u_hsynth.u_lanes.context_high[*] u_hsynth.u_lanes.context_even[*]
hsynth_beat      none   u_hsynth.beat[*]
strip_captured   none   u_strip.bank[*].captured[*]
linemem_captured none   u_vlift.u_linemem.bank[*].captured[*]
