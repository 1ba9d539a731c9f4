set name "fce_link: the enable taken without ready"
set scope fce_link

# Under the same property as the proof that the sweep never meets an enabled link, an enable that does
# not wait for ready can rise during the sweep, so this change must fail.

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
  {rtl/link_interp.v
"  wire        enable_request = ready && enable_bit;"
"  wire        enable_request = enable_bit;"}
}
