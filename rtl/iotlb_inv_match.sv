// Scope test of one invalidation against one page.
module iotlb_inv_match
  import iotlb_pkg::*;
(
  input  logic [INV_KIND_W-1:0] kind,
  input  logic [VMID_W-1:0]     inv_vmid,
  input  logic [PASID_W-1:0]    inv_pasid,
  input  logic [VPN_W-1:0]      inv_vpn,
  input  logic [VMID_W-1:0]     vmid,
  input  logic [PASID_W-1:0]    pasid,
  input  logic [VPN_W-1:0]      vpn,
  output logic                  match
);

  logic vmid_equal;
  logic pasid_equal;
  logic vpn_equal;

  assign vmid_equal  = vmid == inv_vmid;
  assign pasid_equal = pasid == inv_pasid;
  assign vpn_equal   = vpn == inv_vpn;

  always_comb begin
    case (kind)
      INV_ALL:   match = 1'b1;
      INV_VMID:  match = vmid_equal;
      INV_PASID: match = vmid_equal && pasid_equal;
      default:   match = vmid_equal && pasid_equal && vpn_equal;
    endcase
  end

endmodule
