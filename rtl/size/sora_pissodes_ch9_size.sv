// ----------------------------------------------------------------------------
// sora_pissodes_ch9_size.sv : size of the level sora_pissodes_ch9
// ----------------------------------------------------------------------------
// The top takes CHANNELS from this package as its default, and the build
// reads the count from this file. Each level's design description lists its
// own size package.
package sora_size;
  localparam int CHANNELS = 9;
endpackage
