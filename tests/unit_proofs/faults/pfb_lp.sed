# Read each line one branch behind the next branch
s/read_word <= words\[next_branch\];/read_word <= words[next_branch - 4'd1];/
