// Tag cache bank

module tag_bank
  import vlsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // lookup, read in the next cycle
  input  logic              lookup_valid,
  input  logic [7:0]        lookup_index,
  output logic [33:0]       read_tag,
  output logic [63:0]       read_bits,
  output logic              read_line_valid,

  // miss toward the tag controller
  input  logic              miss_valid,
  input  logic [LINE_W-1:0] miss_line,
  input  logic              miss_sent,
  output logic [LINE_W-1:0] wait_line,
  output logic              miss_unsent,

  // fill from the ordered response channel
  input  logic              fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [63:0]       fill_data,
  output logic              fill_taken,

  // this unit's own tag write, applied to a cached line by read, modify and
  // write; the line, mask and value hold still from the cycle after update_valid
  input  logic              update_valid,
  input  logic [LINE_W-1:0] update_line,
  input  logic [63:0]       update_mask,
  input  logic              update_set,
  output logic              update_busy,

  // lookups wait while fills and updates hold the port
  output logic              port_busy,

  // invalidation by index, without comparing
  input  logic              invalidate_valid,
  input  logic [7:0]        invalidate_index,

  // every line invalid
  input  logic              flush
);

  logic [255:0] line_valid;
  logic         waiting;
  logic         sent;
  logic [7:0]   read_index;

  // SRAM input registers
  logic         memory_enable;
  logic         memory_write;
  logic         memory_fill;
  logic [7:0]   memory_index;
  logic [33:0]  memory_tag;
  logic [63:0]  memory_bits;

  assign fill_taken = fill_valid && waiting && (fill_line == wait_line);

  // Own tag writes: read the line, then write it back changed if it is still cached
  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_READ,
    UPDATE_WAIT,
    UPDATE_WRITE
  } update_state_t;

  update_state_t     update_state;
  logic              update_read_now;
  logic              update_write_now;
  logic              update_hit;
  logic [63:0]       updated_bits;

  assign update_busy = update_state != UPDATE_IDLE;
  assign update_read_now = update_state == UPDATE_READ && !fill_taken;
  assign update_hit = line_valid[update_line[8:1]] && read_tag == update_line[42:9];
  assign update_write_now = update_state == UPDATE_WRITE && !fill_taken && update_hit;
  assign updated_bits = (read_bits & ~update_mask) | (update_set ? update_mask : 64'd0);
  assign port_busy = fill_taken || update_read_now || update_write_now;

  // A fill between the read and the write may change the line, so the update starts over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (update_valid) begin
            update_state <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          if (update_read_now) begin
            update_state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (fill_taken) begin
            update_state <= UPDATE_READ;
          end else begin
            update_state <= UPDATE_WRITE;
          end
        end
        default: begin
          if (fill_taken) begin
            update_state <= UPDATE_READ;
          end else begin
            update_state <= UPDATE_IDLE;
          end
        end
      endcase
    end
  end


  // Fills take the port ahead of updates, and updates ahead of lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_fill <= 1'b0;
    end else begin
      memory_enable <= fill_taken || update_read_now || update_write_now || lookup_valid;
      memory_write <= fill_taken || update_write_now;
      memory_fill <= fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      memory_index <= fill_line[8:1];
      memory_tag <= fill_line[42:9];
      memory_bits <= fill_data;
    end else if (update_read_now) begin
      memory_index <= update_line[8:1];
    end else if (update_write_now) begin
      memory_index <= update_line[8:1];
      memory_tag <= update_line[42:9];
      memory_bits <= updated_bits;
    end else if (lookup_valid) begin
      memory_index <= lookup_index;
    end
  end

  sram_256x34 u_address_tags (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_index),
    .write_data (memory_tag),
    .read_data  (read_tag)
  );

  sram_256x64 u_tag_bits (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_index),
    .write_data (memory_bits),
    .read_data  (read_bits)
  );

  // Index of the last read
  always_ff @(posedge clk) begin
    read_index <= memory_index;
  end

  assign read_line_valid = line_valid[read_index];

  // Set a valid bit as a fill is written, so an older read never hits on it.
  // An invalidation wins over that set because it arrived later.
  logic [255:0] set_lines;
  logic [255:0] clear_lines;

  assign set_lines = memory_enable && memory_fill ? 256'd1 << memory_index : '0;
  assign clear_lines = invalidate_valid ? 256'd1 << invalidate_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid | set_lines) & ~clear_lines;
    end
  end

  // Miss state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      sent <= 1'b0;
    end else if (fill_taken) begin
      waiting <= 1'b0;
      sent <= 1'b0;
    end else if (!waiting && miss_valid) begin
      waiting <= 1'b1;
      sent <= 1'b0;
    end else if (miss_sent) begin
      sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!waiting && miss_valid) begin
      wait_line <= miss_line;
    end
  end

  assign miss_unsent = waiting && !sent;

endmodule
