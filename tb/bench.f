tb/spearmint_tb.sv
