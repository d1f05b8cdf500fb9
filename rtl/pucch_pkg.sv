// Shared sizes, field layouts and internal bundles of the receiver
package pucch_pkg;

  // antenna samples per cycle in every unit that reads the ring
  parameter int LANES = 1;
  parameter int SLOT_PERIOD = 4 / LANES;

  // sample and RE formats
  parameter int SW = 16;
  parameter int ANTENNAS = 4;
  parameter int RE_W = 2 * SW * ANTENNAS;

  // RE ring: 2,048 REs, word-interleaved over eight banks
  parameter int RING_AW = 11;
  parameter int RING_BANKS = 8;
  parameter int RING_PW = RING_AW + 1;

  // ring readers and their fetch slots
  parameter int READERS = 3;
  parameter int RD_EST = 0;
  parameter int RD_COMB = 1;
  parameter int RD_RESID = 2;

  // latency from an accepted ring read to the first antenna sample of its RE
  parameter int RING_LAT = 3;

  // latency from a transform output pull to the sample in its output register
  parameter int DFT_PULL_LAT = 2;

  // occasion table, indexed by descriptor queue entry
  parameter int QDEPTH = 4;
  parameter int QW = 2;

  // descriptor word
  typedef struct packed {
    logic [7:0]  reserved;
    logic [15:0] dmrs_cs;
    logic [15:0] rnti;
    logic [3:0]  rm_bits;
    logic        spare;
    logic        pi2bpsk;
    logic        add_dmrs;
    logic        hopping;
    logic [3:0]  n_symb;
    logic [3:0]  n_prb;
    logic [7:0]  occ_id;
  } desc_t;

  // result status codes
  typedef enum logic [2:0] {
    ST_RM_OK      = 3'd0,
    ST_POLAR_OK   = 3'd1,
    ST_UNSUP_PRB  = 3'd2,
    ST_MALFORMED  = 3'd3,
    ST_TAG_ERROR  = 3'd4
  } status_t;

  // transform size code: 0 = 12, 1 = 24, 2 = 48, 3 = 96 subcarriers
  typedef logic [1:0] size_t;

  // one accepted occasion, as the sequencer keeps it for every unit
  typedef struct packed {
    logic        valid;
    logic        rejected;
    logic [2:0]  status;
    logic [7:0]  occ_id;
    size_t       size;
    logic [3:0]  n_symb;
    logic        hopping;
    logic        add_dmrs;
    logic        pi2bpsk;
    logic [3:0]  rm_bits;
    logic [15:0] rnti;
    logic [15:0] dmrs_cs;
    logic [9:0]  n_id;
    logic [4:0]  group;
    logic [2:0]  llr_shift;
    logic [15:0] diag_load;
    logic [47:0] phi;
    logic [11:0] n_llr;
    logic [RING_AW-1:0] base;
  } occ_t;

  // passes
  typedef enum logic [1:0] {
    PASS_1     = 2'd0,
    PASS_RESID = 2'd1,
    PASS_2     = 2'd2
  } pass_t;

  // one symbol of work, as the sequencer hands it to a unit
  typedef struct packed {
    logic [QW-1:0]      slot;
    logic [1:0]         pass;
    logic [RING_AW-1:0] ring_addr;
    size_t              size;
    logic [3:0]         symbol;
    logic [3:0]         data_index;
    logic [1:0]         dmrs_index;
    logic               hop;
    logic               half;
    logic               first_of_hop;
    logic               last_of_hop;
    logic               last_of_pass;
  } job_t;

  // sideband that travels with a symbol's samples through the transforms
  typedef struct packed {
    logic [QW-1:0] slot;
    logic [1:0]    pass;
    logic [3:0]    data_index;
    logic          hop;
    logic          last_of_pass;
  } tag_t;

  // covariance of one hop: four real diagonal terms, then six complex terms
  parameter int ACC_W = 44;
  parameter int COV_TERMS = 16;

  function automatic int n_sc(size_t size);
    return 12 << size;
  endfunction

endpackage
