// Shared types of Rayong-CABAC
package cabac_pkg;

  // One configuration set of a stream, as firmware writes it
  typedef struct packed {
    logic [10:0]  budget;
    logic [5:0]   slice_qp;
    logic [5:0]   pic_init_qp;
    logic [1:0]   init_set;
    logic [3:0]   num_ref_minus1;
    logic [7:0]   nal_header;
    logic [7:0]   template_a_bits;
    logic [5:0]   template_b_bits;
    logic [127:0] template_a;
    logic [31:0]  template_b;
  } config_set_t;

  // Header word of a macroblock on the syntax link
  typedef struct packed {
    logic        reserved;
    logic [1:0]  chroma_mode;
    logic [1:0]  i16_mode;
    logic        transform_8x8;
    logic [1:0]  cbp_chroma;
    logic [3:0]  cbp_luma;
    logic [2:0]  kind;
    logic        p_picture;
    logic        picture_end;
    logic        picture_start;
    logic [5:0]  qp;
    logic [6:0]  word_count;
    logic [6:0]  width_mbs;
    logic [12:0] tag;
    logic [12:0] mb_addr;
  } mb_header_t;

endpackage
