# tm_afifo: r_level counts every word the read side holds or sees, also while its head registers
# are still filling, so a burst of r_level pops can find r_valid low
s/if (port_next \&\& head_next)/if (1'b1)/
s/r_level <= visible - (AW + 1)'(re) + (AW + 1)'(2);/r_level <= visible - (AW + 1)'(re) + (AW + 1)'(port_next) + (AW + 1)'(head_next);/
