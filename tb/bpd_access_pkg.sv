// Macro access counters

// The macro models count only when this switch is defined ahead of them, so list this file
// before the models. Benches that leave it out get the plain models.
`define BPD_ACCESS_COUNT

package bpd_access;

  localparam int MACROS = 12;
  localparam int STORE = 11;

  // bank order: A1 to B3, M0, M1, message banks 0 to 2, candidate store
  localparam string INSTANCE [MACROS] = '{"u_post_a1", "u_post_a2", "u_post_a3", "u_post_b1", "u_post_b2",
                                         "u_post_b3", "u_post_m0", "u_post_m1", "u_message0", "u_message1",
                                         "u_message2", "u_store"};
  localparam string LABEL [MACROS] = '{"posterior A1", "posterior A2", "posterior A3", "posterior B1",
                                      "posterior B2", "posterior B3", "posterior M0", "posterior M1",
                                      "message bank 0", "message bank 1", "message bank 2", "candidate store"};

  int placed [MACROS] = '{default: 0};
  int reads [MACROS] = '{default: 0};
  int writes [MACROS] = '{default: 0};
  int unknown [MACROS] = '{default: 0};
  int strays = 0;

  // Find the bank from the model's own path. It holds the wrapper's instance name in RTL and in
  // flattened netlists alike.
  function automatic int macro_index(input string path);
    for (int i = 0; i < MACROS; i++)
      for (int c = 0; c + INSTANCE[i].len() <= path.len(); c++)
        if (path.substr(c, c + INSTANCE[i].len() - 1) == INSTANCE[i]) return i;
    return -1;
  endfunction

  // register one model
  function automatic int place(input string path);
    int index;
    index = macro_index(path);
    if (index >= 0) placed[index]++;
    return index;
  endfunction

  // count one clock edge at a port
  function automatic void note(input int index, input bit write, input logic enable);
    if (index < 0) begin
      if (enable !== 1'b0) strays++;
    end else if (enable === 1'b1) begin
      if (write) writes[index]++;
      else reads[index]++;
    end else if (enable !== 1'b0) begin
      unknown[index]++;
    end
  endfunction

  function automatic void clear();
    for (int i = 0; i < MACROS; i++) begin
      reads[i] = 0;
      writes[i] = 0;
      unknown[i] = 0;
    end
    strays = 0;
  endfunction

endpackage
