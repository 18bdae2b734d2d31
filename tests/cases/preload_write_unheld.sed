# The preload reads in a cycle that writes the held scale's RAM
s/^\(  assign blocked = .*\) || held_write;$/\1;/
