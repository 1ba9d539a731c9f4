package link_unit_pkg;

  // fading sample i of tap k, as the stand-in shaper returns it
  function automatic logic [31:0] fading(input int tap, input int index);
    logic [31:0] hash;
    hash = index * 32'h9E3779B1;
    hash = hash ^ (tap * 32'h85EBCA77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'hC2B2AE3D;
    hash = hash ^ (hash >> 13);
    return hash;
  endfunction

endpackage
