# tm_afifo: r_valid rises with the fetch, one read cycle before the word reaches r_data
/^ *if (head_load)$/ {
  N
  s/if (head_load)\(\n *r_valid <= 1'b1;\)/if (head_load || re)\1/
}
