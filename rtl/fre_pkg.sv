// Word formats of the reassembly core.
package fre_pkg;

  // Context record, one a way, way 1 in the upper half of the set's word
  typedef struct packed {
    logic [69:0] spare;
    logic [3:0]  header_words;   // header length of the offset-zero fragment
    logic        last_seen;
    logic        first_seen;
    logic [15:0] end_bytes;      // payload end, known once the last fragment is in
    logic [9:0]  chunks;
    logic [8:0]  head;
    logic [15:0] stamp;
    logic        valid;
  } context_record_t;

  // Hole entry in 8-byte units, with the chain's last chunk before the hole
  typedef struct packed {
    logic [12:0] first;
    logic [12:0] last;
    logic [8:0]  tail;
  } hole_t;

  typedef struct packed {
    logic [7:0]  spare;
    logic [2:0]  count;
    hole_t [6:0] holes;
  } hole_word_t;

  // Link entry, four to a register file word
  typedef struct packed {
    logic       last;
    logic [5:0] used;            // bytes used minus one
    logic [8:0] next;
  } link_t;

  // Datagram key
  typedef struct packed {
    logic [15:0] sa;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] id;
    logic [7:0]  protocol;
  } key_t;

  localparam logic [12:0] TOP_UNIT = 13'd8191;

  typedef enum logic [1:0] {
    KIND_BYPASS   = 2'd0,
    KIND_FRAGMENT = 2'd1,
    KIND_DROP     = 2'd2
  } kind_t;

endpackage
