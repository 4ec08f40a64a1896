// ----------------------------------------------------------------------------
// sora_pissodes_size.sv : size of the level sora_pissodes (release 1.0)
// ----------------------------------------------------------------------------
// The top takes CHANNELS from this package as its default, and the build
// reads the count from this file. Each level's design description lists its
// own size package.
package sora_size;
  localparam int CHANNELS = 6;
endpackage
