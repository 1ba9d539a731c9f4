set name "fce_link: the memory sweep never meets an enabled link"
set scope fce_link

# The proof of the shaper's running strobe without the abort takes as a rule that sweep_active and
# enabled are never high together at the shaper. This shows that the partition holds that rule for any
# inputs: the sweep runs only while ready is low, and the enable is taken only with ready.
set property sweep_meets_enable
set edits {
  {rtl/fce_link.v
"      stat_frame_cycles <= frame_cycles;
    end
  end
"
"      stat_frame_cycles <= frame_cycles;
    end
  end

  wire sweep_meets_enable = (sweep_active & enabled) | (enabled & ~ready) | (sweep_active & ready);
"}
}
