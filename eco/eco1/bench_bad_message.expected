trigger message .* drops\[5:0\] of
