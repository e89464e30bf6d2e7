connect -port mutant_0 ALOAD 1'1
rename -enumerate -pattern visible_% w:u_fifo.u_rd_rst_at_wr.meta_n %ci1 t:$aldff %i
connect -port visible_0 ALOAD 1'1
