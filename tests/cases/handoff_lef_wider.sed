# expect: FAIL gds outline
# the abstract's outline a thousand microns wider than the layout
s/^  SIZE \([0-9.]*\) BY /  SIZE 1\1 BY /
