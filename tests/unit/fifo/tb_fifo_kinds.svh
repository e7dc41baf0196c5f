// Errors grouped by message, with every word that holds a digit replaced by #

int kinds [string];

function automatic string kind_of(input string what);
  string kind = "";
  string word = "";
  bit    digit = 1'b0;
  for (int i = 0; i <= what.len(); i++) begin
    if ((i == what.len()) || (what[i] == " ")) begin
      kind  = {kind, (kind.len() != 0) ? " " : "", digit ? "#" : word};
      word  = "";
      digit = 1'b0;
    end else begin
      word = {word, what[i]};
      if ((what[i] >= "0") && (what[i] <= "9"))
        digit = 1'b1;
    end
  end
  return kind;
endfunction

task automatic show_kinds(input string name);
  foreach (kinds[kind])
    $display("%s: %0d x %s", name, kinds[kind], kind);
endtask
