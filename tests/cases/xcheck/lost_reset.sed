# deliberate test bug: the stream valid loses its reset value
/if (!core_rst_n) begin/,/end else begin/ s/m_axis_tvalid <= 1'b0;//
