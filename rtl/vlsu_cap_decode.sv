// Capability decode

module vlsu_cap_decode (
  input  logic         clk,
  input  logic         load_first,
  input  logic         load_second,
  input  logic [127:0] capability,
  output logic [63:0]  address,
  output logic [63:0]  base,
  output logic [64:0]  top,
  output logic         permit_load,
  output logic         permit_store,
  output logic         permit_load_cap,
  output logic         permit_store_cap,
  output logic         sealed
);

  localparam int MANTISSA_W = 14;
  localparam int MAX_EXPONENT = 52;
  localparam logic [17:0] UNSEALED = 18'h3FFFF;

  logic                  internal_exponent;
  logic [11:0]           top_field;
  logic [13:0]           bottom_field;
  logic [5:0]            exponent_raw;
  logic [5:0]            exponent;
  logic [13:0]           bottom;
  logic [11:0]           top_low;
  logic [1:0]            top_high;
  logic [13:0]           top_mantissa;
  logic [2:0]            address_region;
  logic [2:0]            base_region;
  logic [2:0]            top_region;
  logic [2:0]            representable_region;
  logic                  address_above;
  logic                  base_above;
  logic                  top_above;
  logic [63:0]           first_address;
  logic [5:0]            first_exponent;
  logic [13:0]           first_bottom;
  logic [13:0]           first_top;
  logic [1:0]            first_base_correction;
  logic [1:0]            first_top_correction;
  logic [5:2]            first_perms;
  logic                  first_sealed;
  logic [6:0]            shift;
  logic [64:0]           upper_mask;
  logic [64:0]           upper_unit;
  logic [64:0]           first_upper_mask;
  logic [64:0]           first_upper_unit;
  logic [64:0]           address_upper;
  logic [64:0]           base_step;
  logic [64:0]           top_step;
  logic [64:0]           base_full;
  logic [64:0]           top_full;
  logic [1:0]            base_msbs;
  logic [1:0]            top_msbs;

  // Read fields in stage 1
  // The decode follows the CHERI Instruction-Set Architecture (Version 9),
  // section CHERI Concentrate, with a mantissa of 14 bits.
  assign internal_exponent = capability[90];
  assign top_field = capability[89:78];
  assign bottom_field = capability[77:64];

  // Take the exponent from the low mantissa bits when it is internal
  assign exponent_raw = internal_exponent ? {top_field[2:0], bottom_field[2:0]} : 6'd0;
  assign exponent = (exponent_raw > 6'(MAX_EXPONENT)) ? 6'(MAX_EXPONENT) : exponent_raw;
  assign bottom = internal_exponent ? {bottom_field[13:3], 3'b000} : bottom_field;
  assign top_low = internal_exponent ? {top_field[11:3], 3'b000} : top_field;

  // Rebuild the two top bits of T from B
  assign top_high = bottom[13:12] + 2'(top_low < bottom[11:0]) + 2'(internal_exponent);
  assign top_mantissa = {top_high, top_low};

  // Place address, base and top against the representable region
  assign address_region = 3'(capability[63:0] >> (exponent + 6'd11));
  assign base_region = bottom[13:11];
  assign top_region = top_mantissa[13:11];
  assign representable_region = base_region - 3'd1;
  assign address_above = address_region < representable_region;
  assign base_above = base_region < representable_region;
  assign top_above = top_region < representable_region;

  // The address bits above E+14 take a correction of -1, 0 or +1 at bit
  // E+14. A correction of -1 there is the mask of every bit from E+14 up.
  // Both masks are made here, to keep stage 2 to one adder.
  assign shift = 7'(exponent) + 7'(MANTISSA_W);
  assign upper_mask = {65{1'b1}} << shift;
  assign upper_unit = 65'd1 << shift;

  always_ff @(posedge clk) begin
    if (load_first) begin
      first_address <= capability[63:0];
      first_upper_mask <= upper_mask;
      first_upper_unit <= upper_unit;
      first_exponent <= exponent;
      first_bottom <= bottom;
      first_top <= top_mantissa;
      first_base_correction <= 2'(base_above) - 2'(address_above);
      first_top_correction <= 2'(top_above) - 2'(address_above);
      first_perms <= capability[117:114];
      first_sealed <= capability[108:91] != UNSEALED;
    end
  end

  // Add base and top in stage 2
  assign address_upper = {1'b0, first_address} & first_upper_mask;

  always_comb begin
    case (first_base_correction)
      2'b01: base_step = first_upper_unit;
      2'b11: base_step = first_upper_mask;
      default: base_step = '0;
    endcase
    case (first_top_correction)
      2'b01: top_step = first_upper_unit;
      2'b11: top_step = first_upper_mask;
      default: top_step = '0;
    endcase
  end

  assign base_full = (address_upper + base_step) | (65'(first_bottom) << first_exponent);
  assign top_full = (address_upper + top_step) | (65'(first_top) << first_exponent);

  // Invert top bit 64 where base and top lie more than an address space apart
  assign base_msbs = {1'b0, base_full[63]};
  assign top_msbs = top_full[64:63];

  always_ff @(posedge clk) begin
    if (load_second) begin
      address <= first_address;
      base <= base_full[63:0];
      top[63:0] <= top_full[63:0];
      if ((first_exponent < 6'(MAX_EXPONENT - 1)) && ((top_msbs - base_msbs) > 2'd1)) begin
        top[64] <= ~top_full[64];
      end else begin
        top[64] <= top_full[64];
      end
      permit_load <= first_perms[2];
      permit_store <= first_perms[3];
      permit_load_cap <= first_perms[4];
      permit_store_cap <= first_perms[5];
      sealed <= first_sealed;
    end
  end

endmodule
