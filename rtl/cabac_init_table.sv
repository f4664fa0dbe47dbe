// Initial contexts of one word pair from the slice QP and initialization type.
// The first stage looks up the initial value and window of the four contexts at
// the word address and registers each with its QP slope term. The second stage
// adds the offset and clips, so the pair for an address is on data0 and data1
// one cycle later.
module cabac_init_table (
  input  logic        clk,
  input  logic [5:0]  qp,
  input  logic [1:0]  init_type,
  input  logic [5:0]  addr,
  output logic [63:0] data0,
  output logic [63:0] data1
);

  typedef enum logic [3:0] {
    CLASS_CSBF,
    CLASS_LAST,
    CLASS_SIGL0,
    CLASS_SIGL1,
    CLASS_SIGL2,
    CLASS_SIGC,
    CLASS_GT1,
    CLASS_PAR,
    CLASS_GT3,
    CLASS_UNUSED
  } context_class_t;

  // Initial value and window of a class
  function automatic logic [9:0] class_value(context_class_t kind, logic [1:0] type_index);
    logic [5:0] iv;
    logic [3:0] w;
    case (kind)
      CLASS_CSBF: begin
        iv = (type_index == 2'd0) ? 6'd18 : (type_index == 2'd1) ? 6'd25 : 6'd33;
        w = 4'd8;
      end
      CLASS_LAST: begin
        iv = (type_index == 2'd0) ? 6'd13 : (type_index == 2'd1) ? 6'd20 : 6'd27;
        w = 4'd5;
      end
      CLASS_SIGL0: begin
        iv = (type_index == 2'd0) ? 6'd44 : (type_index == 2'd1) ? 6'd36 : 6'd28;
        w = 4'd12;
      end
      CLASS_SIGL1: begin
        iv = (type_index == 2'd0) ? 6'd38 : (type_index == 2'd1) ? 6'd45 : 6'd52;
        w = 4'd12;
      end
      CLASS_SIGL2: begin
        iv = (type_index == 2'd0) ? 6'd52 : (type_index == 2'd1) ? 6'd44 : 6'd37;
        w = 4'd12;
      end
      CLASS_SIGC: begin
        iv = (type_index == 2'd0) ? 6'd35 : (type_index == 2'd1) ? 6'd42 : 6'd27;
        w = 4'd12;
      end
      CLASS_GT1: begin
        iv = (type_index == 2'd0) ? 6'd25 : (type_index == 2'd1) ? 6'd33 : 6'd40;
        w = 4'd9;
      end
      CLASS_PAR: begin
        iv = (type_index == 2'd0) ? 6'd33 : (type_index == 2'd1) ? 6'd40 : 6'd33;
        w = 4'd5;
      end
      CLASS_GT3: begin
        iv = (type_index == 2'd0) ? 6'd18 : (type_index == 2'd1) ? 6'd26 : 6'd33;
        w = 4'd6;
      end
      default: begin
        iv = 6'd35;
        w = 4'd0;
      end
    endcase
    return {w, iv};
  endfunction

  // Bank 0 word map
  function automatic context_class_t bank0_class(logic [5:0] word, logic slot);
    if (word < 6'd16)
      return CLASS_GT3;
    else if (word < 6'd22)
      return CLASS_SIGL0;
    else if (word < 6'd28)
      return CLASS_SIGL2;
    else if (word < 6'd36)
      return CLASS_SIGC;
    else if (word < 6'd38)
      return CLASS_CSBF;
    else if (word < 6'd49 || (word == 6'd49 && !slot))
      return CLASS_LAST;
    else
      return CLASS_UNUSED;
  endfunction

  // Bank 1 word map
  function automatic context_class_t bank1_class(logic [5:0] word, logic slot);
    if (word < 6'd32)
      return slot ? CLASS_PAR : CLASS_GT1;
    else if (word < 6'd38)
      return CLASS_SIGL1;
    else if (word < 6'd42)
      return CLASS_SIGC;
    else if (word < 6'd53 || (word == 6'd53 && !slot))
      return CLASS_LAST;
    else
      return CLASS_UNUSED;
  endfunction

  // The eight possible slope terms of the QP, halved as the formula does. They
  // depend on the QP alone, so they form beside the table lookup, not after it.
  logic [8:0] slope_terms [8];

  always_comb begin
    logic signed [11:0] qp_delta;
    logic signed [11:0] product;
    qp_delta = $signed({6'd0, qp}) - 12'sd16;
    for (int k = 0; k < 8; k++) begin
      product = 12'(k - 4) * qp_delta;
      slope_terms[k] = 9'(product >>> 1);
    end
  end

  // Context from the slope term, offset and window
  function automatic logic [27:0] init_context(logic [15:0] term);
    logic signed [11:0] offset;
    logic signed [11:0] sum;
    logic [6:0]         state;
    offset = $signed({5'd0, 7'd18 * {4'd0, term[2:0]}}) + 12'sd1;
    sum = $signed({{3{term[15]}}, term[15:7]}) + offset;
    if (sum < 12'sd1)
      state = 7'd1;
    else if (sum > 12'sd127)
      state = 7'd127;
    else
      state = sum[6:0];
    return {term[6:3], state, 7'd0, state, 3'd0};
  endfunction

  // Type 3 is coded as type 2
  logic [1:0] type_index;
  assign type_index = (init_type == 2'd3) ? 2'd2 : init_type;

  // Stage 1: lookup and slope term of the four contexts, each kept as
  // {slope term, window, offset index}
  logic [9:0]  value [4];
  logic [15:0] term_q [4];

  assign value[0] = class_value(bank0_class(addr, 1'b0), type_index);
  assign value[1] = class_value(bank0_class(addr, 1'b1), type_index);
  assign value[2] = class_value(bank1_class(addr, 1'b0), type_index);
  assign value[3] = class_value(bank1_class(addr, 1'b1), type_index);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      term_q[i] <= {slope_terms[value[i][5:3]], value[i][9:6], value[i][2:0]};
  end

  // Stage 2: offset and clip
  assign data0 = {8'd0, init_context(term_q[1]), init_context(term_q[0])};
  assign data1 = {8'd0, init_context(term_q[3]), init_context(term_q[2])};

endmodule
