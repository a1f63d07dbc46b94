# a fault for a copy of the register groups: the align low queue under a name that no flop has
s/u_hsynth\.u_align\.u_low_queue\.sample/u_hsynth.u_align.u_lower_queue.sample/
