connect -port mutant_0 ALOAD 1'1
