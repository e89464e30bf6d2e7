# Keeps the module line and port list of rtl/fhr_lane.sv, without its parameters or body
/^module/ { print "module fhr_lane ("; skip = ($0 ~ /#\(/); next }
skip && /^\) *\(/ { skip = 0; next }
skip { next }
{ print }
/^\);/ { print "endmodule"; exit }
