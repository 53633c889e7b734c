# Slice settings of the final revision and its grade
