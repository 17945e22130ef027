# Drop the last field, the current, from every line
s/,[^,]*$//
