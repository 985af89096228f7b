// ===========================================================================
// monoceros_pkg.sv -- shared types and constants
// ===========================================================================

package monoceros_pkg;

  // Sizes
  localparam int LINE_PIXELS   = 2048;
  localparam int LINE_WORDS    = 512;
  localparam int RAYS          = 33;
  localparam int TILE_POSTS    = 64;
  localparam int TILE_WORDS    = 1024;

  // Active configuration set
  typedef struct packed {
    logic signed [31:0] look_x0;
    logic signed [31:0] look_y0;
    logic signed [31:0] look_z0;
    logic signed [31:0] look_dx;
    logic signed [31:0] look_dy;
    logic signed [31:0] look_dz;
    logic signed [31:0] pos_x;
    logic signed [31:0] pos_y;
    logic signed [31:0] vel_x;
    logic signed [31:0] vel_y;
    logic signed [31:0] altitude;
    logic signed [31:0] nom_x0;
    logic signed [31:0] nom_dx;
    logic signed [31:0] inv_gsd_x;
    logic signed [31:0] inv_gsd_y;
    logic signed [31:0] post_scale;
    logic signed [31:0] gain_att;
    logic signed [31:0] gain_bias;
  } config_t;

  // Memory self-test drive of one macro's BIST port. Bits of the data and
  // of the mask alternate, so even and odd bits are driven apart.
  typedef struct packed {
    logic       enable;
    logic       memory_enable;
    logic       write;
    logic       read;
    logic [9:0] address;
    logic       data_even;
    logic       data_odd;
    logic       mask_even;
  } bist_port_t;

  // One memory self-test access as the sequencer broadcasts it
  typedef struct packed {
    logic       enable;
    logic       access;
    logic       write;
    logic [9:0] address;
    logic       data_even;
    logic       data_odd;
    logic       mask_even;
  } bist_command_t;

  // Line order modulo 2^16
  function automatic logic precedes_or_equals(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return !difference[15];
  endfunction

endpackage
