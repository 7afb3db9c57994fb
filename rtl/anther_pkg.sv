// ============================================================================
// anther_pkg.sv
// Shared sizes and descriptor field positions
// ============================================================================

// Not every unit uses every shared size.
// verilator lint_off UNUSEDPARAM
package anther_pkg;

  // Build parameter and groups
  localparam int LOSSLESS_TAGS = 2;
  localparam int GROUPS        = LOSSLESS_TAGS + 1;

  // Counter and limit widths
  localparam int COUNT_BITS    = 20;
  localparam int TOTAL_BITS    = 20;
  localparam int LIMIT_BITS    = 21;
  localparam int GROUP_BITS    = 3;

  // A partition's pool count leaves on 18 pins and the spine rebuilds the
  // upper bits, so the spine's sums hold four full counts.
  localparam int POOL_PORT_BITS = 18;
  localparam int POOL_SUM_BITS  = COUNT_BITS + 2;

  // Partition sizes
  localparam int DESC_BITS     = 64;
  localparam int HANDLE_BITS   = 11;
  localparam int LANES         = 2;
  localparam int LOCAL_PORTS   = 8;
  localparam int CFG_TAG_BITS  = 4;
  localparam int CFG_ADDR_BITS = 10;
  localparam int PART_CHAINS   = 4;
  localparam int TOP_CHAINS    = 20;
  localparam int PARTITIONS    = 4;
  localparam int LANE_PORTS    = LOCAL_PORTS / LANES;

  // PFC ceiling, count plus headroom
  localparam int CEILING_BITS  = COUNT_BITS + 1;

  // Descriptor fields
  localparam int DESC_HANDLE_LSB   = 53;
  localparam int DESC_HANDLE_MSB   = 63;
  localparam int DESC_LENGTH_LSB   = 45;
  localparam int DESC_LENGTH_MSB   = 52;
  localparam int DESC_TAG_LSB      = 42;
  localparam int DESC_TAG_MSB      = 44;
  localparam int DESC_EGRESS_LSB   = 35;
  localparam int DESC_EGRESS_MSB   = 41;
  localparam int DESC_INGRESS_LSB  = 30;
  localparam int DESC_INGRESS_MSB  = 34;
  localparam int DESC_METADATA_LSB = 0;
  localparam int DESC_METADATA_MSB = 29;

  // Record entry fields
  localparam int RECORD_BITS       = 16;
  localparam int RECORD_LENGTH_LSB = 0;
  localparam int RECORD_LENGTH_MSB = 7;
  localparam int RECORD_POOL_LSB   = 8;
  localparam int RECORD_POOL_MSB   = 10;
  localparam int RECORD_GROUP_LSB  = 11;
  localparam int RECORD_GROUP_MSB  = 13;
  localparam int RECORD_PORT_LSB   = 14;
  localparam int RECORD_PORT_MSB   = 15;

endpackage
