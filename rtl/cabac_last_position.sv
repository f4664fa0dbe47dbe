// Last significant position of a block: context-coded prefixes, their lengths
// and context offsets, and the bypass suffixes.
module cabac_last_position (
  input  logic [2:0] gx,
  input  logic [2:0] gy,
  input  logic [1:0] size,
  input  logic       chroma,
  input  logic [3:0] last,
  output logic [3:0] prefix_x,
  output logic [3:0] prefix_y,
  output logic [3:0] length_x,
  output logic [3:0] length_y,
  output logic [4:0] last_offset,
  output logic [1:0] last_shift,
  output logic [5:0] suffix_bits,
  output logic [2:0] suffix_length
);

  function automatic logic [1:0] scan_x(input logic [3:0] n);
    case (n)
      4'd0, 4'd1, 4'd3, 4'd6: return 2'd0;
      4'd2, 4'd4, 4'd7, 4'd10: return 2'd1;
      4'd5, 4'd8, 4'd11, 4'd13: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] scan_y(input logic [3:0] n);
    case (n)
      4'd0, 4'd2, 4'd5, 4'd9: return 2'd0;
      4'd1, 4'd4, 4'd8, 4'd12: return 2'd1;
      4'd3, 4'd7, 4'd11, 4'd14: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // prefix group of a last coordinate
  function automatic logic [3:0] last_group(input logic [4:0] p);
    if (p < 5'd4)
      return p[3:0];
    if (p < 5'd6)
      return 4'd4;
    if (p < 5'd8)
      return 4'd5;
    if (p < 5'd12)
      return 4'd6;
    if (p < 5'd16)
      return 4'd7;
    if (p < 5'd24)
      return 4'd8;
    return 4'd9;
  endfunction

  function automatic logic [1:0] suffix_size(input logic [3:0] g);
    if (g < 4'd4)
      return 2'd0;
    return 2'(g[3:1] - 3'd1);
  endfunction

  logic [4:0] last_x;
  logic [4:0] last_y;
  logic [3:0] cmax;
  logic [1:0] suffix_x_size;
  logic [1:0] suffix_y_size;
  logic [2:0] suffix_x;
  logic [2:0] suffix_y;

  assign last_x = {gx, scan_x(last)};
  assign last_y = {gy, scan_y(last)};
  assign prefix_x = last_group(last_x);
  assign prefix_y = last_group(last_y);
  assign cmax = {1'b0, size, 1'b0} + 4'd3;
  assign length_x = prefix_x + ((prefix_x < cmax) ? 4'd1 : 4'd0);
  assign length_y = prefix_y + ((prefix_y < cmax) ? 4'd1 : 4'd0);
  assign suffix_x_size = suffix_size(prefix_x);
  assign suffix_y_size = suffix_size(prefix_y);
  assign suffix_x = last_x[2:0] & ~(3'b111 << suffix_x_size);
  assign suffix_y = last_y[2:0] & ~(3'b111 << suffix_y_size);
  assign suffix_bits = ({3'b000, suffix_x} << suffix_y_size) | {3'b000, suffix_y};
  assign suffix_length = {1'b0, suffix_x_size} + {1'b0, suffix_y_size};

  always_comb begin
    if (chroma) begin
      last_offset = 5'd20;
      last_shift = (size == 2'd0) ? 2'd0 : ((size == 2'd1) ? 2'd1 : 2'd2);
    end else begin
      case (size)
        2'd0: last_offset = 5'd0;
        2'd1: last_offset = 5'd3;
        2'd2: last_offset = 5'd6;
        default: last_offset = 5'd10;
      endcase
      last_shift = (size == 2'd0) ? 2'd0 : 2'd1;
    end
  end

endmodule
