// Engine-wide sizes and codes

package engine_pkg;

  localparam int LINKS = 6;
  localparam int PARTITIONS = 4;
  localparam int LANES = 2;
  localparam int BANKS = 4;
  localparam int SLOT_BITS = 8;
  localparam int COUNTER_BITS = 7;
  localparam int BEAT_BITS = 64;
  localparam int TAG_BITS = 5;
  localparam int PARTITION_CHAINS = 8;
  localparam int SPINE_CHAINS = 16;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + SPINE_CHAINS;

  // Descriptor queues and the tree table
  localparam int DESCRIPTOR_BITS = 2 + SLOT_BITS;
  localparam int QUEUE_ENTRIES = 384;
  localparam int QUEUE_FREE_BITS = 9;
  localparam int TREES = 16;
  localparam int TREE_BITS = 27;

  // Link numbers
  localparam int LINK_XP = 0;
  localparam int LINK_XM = 1;
  localparam int LINK_YP = 2;
  localparam int LINK_YM = 3;
  localparam int LINK_ZP = 4;
  localparam int LINK_ZM = 5;

  // Partition numbers
  localparam int PART_NW = 0;
  localparam int PART_NE = 1;
  localparam int PART_SW = 2;
  localparam int PART_SE = 3;

  // Packet types
  localparam logic [1:0] TYPE_UNICAST = 2'd0;
  localparam logic [1:0] TYPE_MULTICAST = 2'd1;
  localparam logic [1:0] TYPE_ACCUMULATE = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // Initial VC2 grant
  localparam int VC2_CREDITS = 1;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_NODE = 12'h00C;
  localparam logic [11:0] REG_CREDIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_MCAST = 12'h040;
  localparam logic [11:0] REG_TREE = 12'h080;
  localparam logic [11:0] REG_DROP_SELF = 12'h100;
  localparam logic [11:0] REG_DROP_MCAST = 12'h104;
  localparam logic [11:0] REG_DROP_LANE = 12'h108;
  localparam logic [11:0] REG_DROP_TREE = 12'h10C;
  localparam logic [11:0] REG_DROP_TYPE = 12'h110;
  localparam logic [11:0] REG_ACCUM_OVERRUN = 12'h114;
  localparam logic [11:0] REG_PACKETS_IN = 12'h118;
  localparam logic [11:0] REG_PACKETS_OUT = 12'h11C;
  localparam logic [31:0] ENGINE_ID = 32'h4A525452;

endpackage
