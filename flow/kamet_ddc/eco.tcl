# kamet_ddc ECO script: no ECO has been made on this block.
