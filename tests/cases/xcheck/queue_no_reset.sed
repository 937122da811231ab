# The fault queue's committed flag loses its reset, so ql_ready stays unknown
/committed <= 1'b0;/d
