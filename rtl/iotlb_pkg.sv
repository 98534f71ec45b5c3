// Widths and encodings shared by the IOTLB units.
package iotlb_pkg;

  // ADDRESSES AND IDENTIFIERS
  localparam int IOVA_W   = 48;
  localparam int VPN_W    = 36;
  localparam int OFFSET_W = 12;
  localparam int HPA_W    = 44;
  localparam int PPN_W    = 32;
  localparam int PASID_W  = 20;
  localparam int VMID_W   = 16;
  localparam int TAG_W    = 6;

  // PORT TO CORE LINK
  localparam int SLOTS      = 8;
  localparam int SLOT_W     = 3;
  localparam int SLOT_ID_W  = SLOT_W + 1;  // slot number and generation bit
  localparam int FAULT_W    = 3;

  // EAST INTERFACES
  localparam int WALK_ID_W  = 3;
  localparam int FILL_W     = 192;
  localparam int CAS_ADDR_W = 44;
  localparam int CAS_ID_W   = 3;
  localparam int INV_KIND_W = 2;

  // READ-DATA NETWORK
  localparam int RDN_DATA_W = 512;
  localparam int RDN_TAG_W  = 8;

  // APB
  localparam int APB_ADDR_W = 12;
  localparam int APB_DATA_W = 32;

  // SCAN CHAINS
  localparam int PORT_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 40;
  localparam int ALL_SCAN_CHAINS  = 4 * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // FAULT CODES
  localparam logic [FAULT_W-1:0] FAULT_NONE       = 3'd0;
  localparam logic [FAULT_W-1:0] FAULT_STAGE1     = 3'd1;
  localparam logic [FAULT_W-1:0] FAULT_STAGE2     = 3'd2;
  localparam logic [FAULT_W-1:0] FAULT_PERMISSION = 3'd3;
  localparam logic [FAULT_W-1:0] FAULT_DIRTY      = 3'd4;
  localparam logic [FAULT_W-1:0] FAULT_ABORT      = 3'd5;
  localparam logic [FAULT_W-1:0] FAULT_RESET      = 3'd6;

  // INVALIDATION KINDS
  localparam logic [INV_KIND_W-1:0] INV_ALL   = 2'd0;
  localparam logic [INV_KIND_W-1:0] INV_VMID  = 2'd1;
  localparam logic [INV_KIND_W-1:0] INV_PASID = 2'd2;
  localparam logic [INV_KIND_W-1:0] INV_PAGE  = 2'd3;

  // WALKER FILL WORD
  localparam int FILL_S1_ADDR_LSB = 0;    // stage-1 leaf descriptor address [43:3]
  localparam int FILL_S2_ADDR_LSB = 41;   // stage-2 leaf descriptor address [43:3]
  localparam int FILL_PPN_LSB     = 82;   // host page number [43:12]
  localparam int FILL_READ        = 114;
  localparam int FILL_WRITE       = 115;
  localparam int FILL_S1_ACCESSED = 116;
  localparam int FILL_S1_DIRTY    = 117;
  localparam int FILL_S2_ACCESSED = 118;
  localparam int FILL_S2_DIRTY    = 119;
  localparam int FILL_FAULT_LSB   = 120;  // three bits
  localparam int FILL_USED_W      = 123;  // bits above are reserved and ignored

  // LEAF DESCRIPTOR BITS
  localparam int DESC_VALID    = 0;
  localparam int DESC_READ     = 1;
  localparam int DESC_WRITE    = 2;
  localparam int DESC_ACCESSED = 6;
  localparam int DESC_DIRTY    = 7;
  localparam int DESC_OA_LSB   = 12;      // output address [43:12] in bits [43:12]

endpackage
