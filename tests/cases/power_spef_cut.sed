# expect: FAIL power figures: [0-9]* loaded drivers have no parasitics
/^\*D_NET \*[0-9]\{4\} /,/^\*END/d
