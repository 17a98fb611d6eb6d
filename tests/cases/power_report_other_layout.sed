# expect: FAIL power figures: .* is not of the layout
s|\("build/[^"]*/final/[^"]*\.def": "\)[0-9a-f]*"|\10123456789abcdef"|
