`timescale 1ns/1ps

package uqm_fault_pkg;

  // Stuck cells for the macro models. A model applies an entry when its own instance path contains path_part, and
  // every read of that word then returns the stuck value in that bit.
  typedef struct {
    string path_part;
    int address;
    int bit_index;
    bit value;
  } memory_fault_t;

  memory_fault_t memory_faults[$];

  // Clock edges that the macro models saw at their pins while the bench watched, with the last instance
  bit clocks_watched = 1'b0;
  int clock_edges = 0;
  string clock_path = "";

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0)
      return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The read data of one port with the faults of that instance applied
  function automatic logic [31:0] faulty_read(string path, int address, logic [31:0] data);
    foreach (memory_faults[i])
      if (memory_faults[i].address == address && path_contains(path, memory_faults[i].path_part))
        data[memory_faults[i].bit_index] = memory_faults[i].value;
    return data;
  endfunction

endpackage
