s/\.enable      (set0_here | set1_here | clear_here | ~rst_n),/.enable      (set0_here | set1_here | clear_here),/
