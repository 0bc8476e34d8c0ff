// -----------------------------------------------------------------------------
// kt_fault_pkg.sv  Read faults planted in the register file models
// -----------------------------------------------------------------------------

package kt_fault_pkg;

  typedef struct {
    string path;
    int    word;
    int    bit_index;
    bit    level;
  } fault_t;

  fault_t      faults [$];
  int unsigned version;

  // A macro takes the fault whose path is part of its instance name
  function automatic void stick(string path, int word, int bit_index, bit level);
    faults.push_back('{path, word, bit_index, level});
    version++;
  endfunction

  function automatic void release_all();
    faults.delete();
    version++;
  endfunction

  function automatic bit contains(string text, string part);
    for (int first = 0; first + part.len() <= text.len(); first++)
      if (text.substr(first, first + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit find(string name, output fault_t fault);
    foreach (faults[i]) begin
      if (contains(name, faults[i].path)) begin
        fault = faults[i];
        return 1;
      end
    end
    return 0;
  endfunction

endpackage
