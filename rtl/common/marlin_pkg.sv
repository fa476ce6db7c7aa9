package marlin_pkg;

  localparam int STAMP_WIDTH = 18;
  localparam int LANES = 20;

  // alignment marker bytes M0, M1, M2 of each PCS lane (IEEE 802.3 Clause 82, Table 82-2)
  function automatic logic [23:0] marker_bytes(input logic [4:0] lane);
    case (lane)
      5'd0:    marker_bytes = 24'hC16821;
      5'd1:    marker_bytes = 24'h9D718E;
      5'd2:    marker_bytes = 24'h594BE8;
      5'd3:    marker_bytes = 24'h4D957B;
      5'd4:    marker_bytes = 24'hF50709;
      5'd5:    marker_bytes = 24'hDD14C2;
      5'd6:    marker_bytes = 24'h9A4A26;
      5'd7:    marker_bytes = 24'h7B4566;
      5'd8:    marker_bytes = 24'hA02476;
      5'd9:    marker_bytes = 24'h68C9FB;
      5'd10:   marker_bytes = 24'hFD6C99;
      5'd11:   marker_bytes = 24'hB99155;
      5'd12:   marker_bytes = 24'h5CB9B2;
      5'd13:   marker_bytes = 24'h1AF8BD;
      5'd14:   marker_bytes = 24'h83C7CA;
      5'd15:   marker_bytes = 24'h3536CD;
      5'd16:   marker_bytes = 24'hC4314C;
      5'd17:   marker_bytes = 24'hADD6B7;
      5'd18:   marker_bytes = 24'h5F662A;
      5'd19:   marker_bytes = 24'hC0F0E5;
      default: marker_bytes = 24'h000000;
    endcase
  endfunction

  // 64-bit marker payload without BIP, byte j in bits [8j+7:8j]; M3 and M7 are left zero
  function automatic logic [63:0] marker_payload(input logic [4:0] lane);
    logic [23:0] m;
    m = marker_bytes(lane);
    marker_payload = {8'h00, ~m[7:0], ~m[15:8], ~m[23:16], 8'h00, m[7:0], m[15:8], m[23:16]};
  endfunction

endpackage
