// Data side: ingest, strip reader, release and bank arbitration

module fec_data_side
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,
  input  logic         scan_en,

  // deinterleaver link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sob,

  // client link
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sob,

  // period and window numbering
  output logic         period_start,
  output logic [3:0]   cur_seq,
  output logic [2:0]   cur_buffer,
  output logic [2:0]   cur_slot,
  output logic [3:0]   cur_index,
  output logic         running,
  output logic         aligned,
  input  logic         clear_done,

  // syndrome deposits
  output logic         row_dep_valid,
  input  logic         row_dep_ready,
  output logic [7:0]   row_dep_row,
  output logic [29:0]  row_dep_syndrome,
  output logic         row_dep_previous,
  output logic         col_dep_valid,
  output logic         col_dep_previous,
  input  logic         col_dep_ready,
  output logic [7:0]   col_dep_column,
  output logic [119:0] col_dep_syndrome,

  // correction flips and release gate
  input  logic         flip_valid,
  output logic         flip_ready,
  input  logic [2:0]   flip_buffer,
  input  logic [3:0]   flip_block_seq,
  input  logic [7:0]   flip_row,
  input  logic         flip_word,
  input  logic [127:0] flip_mask,
  output logic         flip_strip_read,
  output logic [6:0]   flip_pending,
  input  logic [6:0]   window_flips_pending,

  // counter events
  output logic         align_error,
  output logic         block_in,
  output logic         block_out,

  // data banks
  output logic [DATA_MACROS-1:0]         bank_enable,
  output logic [DATA_MACROS-1:0]         bank_write,
  output logic [DATA_MACROS-1:0][7:0]    bank_address,
  output logic [DATA_MACROS-1:0][127:0]  bank_write_data,
  input  logic [DATA_MACROS-1:0][127:0]  bank_read_data
);

  logic         cleared;
  logic         previous_written;
  logic         strip_done;
  logic         release_done;
  logic         release_closed;
  logic [1:0]   write_valid;
  logic [2:0]   write_buffer;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] write_data;
  logic         strip_read_valid;
  logic [2:0]   strip_read_buffer;
  logic [1:0][7:0]   strip_read_address;
  logic         strip_read_grant;
  logic [1:0][127:0] strip_read_data;
  logic [1:0][127:0] strip_read_flips;
  logic         strip_flips_waiting;
  logic         strip_busy;
  logic         strip_index;
  logic [8:0]   strip_row;
  logic         release_read_valid;
  logic         release_reading;
  logic [2:0]   release_read_buffer;
  logic [7:0]   release_read_address;
  logic         release_read_grant;
  logic [1:0][127:0] release_read_data;

  fec_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .mode             (mode),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sob           (in_sob),
    .period_start     (period_start),
    .cur_seq          (cur_seq),
    .cur_buffer       (cur_buffer),
    .cur_slot         (cur_slot),
    .cur_index        (cur_index),
    .running          (running),
    .aligned          (aligned),
    .clear_done       (clear_done),
    .row_dep_valid    (row_dep_valid),
    .row_dep_ready    (row_dep_ready),
    .row_dep_row      (row_dep_row),
    .row_dep_syndrome (row_dep_syndrome),
    .row_dep_previous (row_dep_previous),
    .cleared          (cleared),
    .previous_written (previous_written),
    .strip_done       (strip_done),
    .release_done     (release_done),
    .write_valid      (write_valid),
    .write_buffer     (write_buffer),
    .write_address    (write_address),
    .write_data       (write_data),
    .align_error      (align_error),
    .block_in         (block_in)
  );

  fec_strip_reader u_strip_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .mode             (mode),
    .scan_en          (scan_en),
    .period_start     (period_start),
    .cur_index        (cur_index),
    .cur_seq          (cur_seq),
    .cleared          (cleared),
    .previous_written (previous_written),
    .strip_done       (strip_done),
    .read_valid       (strip_read_valid),
    .read_buffer      (strip_read_buffer),
    .read_address     (strip_read_address),
    .read_grant       (strip_read_grant),
    .read_data        (strip_read_data),
    .read_flips       (strip_read_flips),
    .flips_waiting    (strip_flips_waiting),
    .strip_busy       (strip_busy),
    .strip_index      (strip_index),
    .strip_row        (strip_row),
    .col_dep_valid    (col_dep_valid),
    .col_dep_previous (col_dep_previous),
    .col_dep_ready    (col_dep_ready),
    .col_dep_column   (col_dep_column),
    .col_dep_syndrome (col_dep_syndrome)
  );

  fec_release u_release (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mode                 (mode),
    .period_start         (period_start),
    .cur_index            (cur_index),
    .cur_buffer           (cur_buffer),
    .window_flips_pending (window_flips_pending),
    .flip_pending         (flip_pending),
    .release_done         (release_done),
    .closed               (release_closed),
    .read_valid           (release_read_valid),
    .reading              (release_reading),
    .read_buffer          (release_read_buffer),
    .read_address         (release_read_address),
    .read_grant           (release_read_grant),
    .read_data            (release_read_data),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_sob              (out_sob),
    .block_out            (block_out)
  );

  fec_bank_arbiter u_bank_arbiter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cur_seq              (cur_seq),
    .cur_buffer           (cur_buffer),
    .release_closed       (release_closed),
    .write_valid          (write_valid),
    .write_buffer         (write_buffer),
    .write_address        (write_address),
    .write_data           (write_data),
    .strip_read_valid     (strip_read_valid),
    .strip_read_buffer    (strip_read_buffer),
    .strip_read_address   (strip_read_address),
    .strip_read_grant     (strip_read_grant),
    .strip_read_data      (strip_read_data),
    .strip_read_flips     (strip_read_flips),
    .strip_flips_waiting  (strip_flips_waiting),
    .strip_busy           (strip_busy),
    .strip_index          (strip_index),
    .strip_row            (strip_row),
    .release_read_valid   (release_read_valid),
    .release_reading      (release_reading),
    .release_read_buffer  (release_read_buffer),
    .release_read_address (release_read_address),
    .release_read_grant   (release_read_grant),
    .release_read_data    (release_read_data),
    .flip_valid           (flip_valid),
    .flip_ready           (flip_ready),
    .flip_buffer          (flip_buffer),
    .flip_block_seq       (flip_block_seq),
    .flip_row             (flip_row),
    .flip_word            (flip_word),
    .flip_mask            (flip_mask),
    .flip_strip_read      (flip_strip_read),
    .flip_pending         (flip_pending),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data)
  );

endmodule
